Protocol model check of the cache
=================================

Run ``protocol-model``: ``make model`` (``model/murphi/run.sh`` with two
checker threads), on the RTL-independent models ``cache_messages`` and
``cache_pipeline`` at commit ``bad9549``.

Both models passed with no error, no failed invariant and no deadlock::

    model cache_messages: 6680 states, 21158 rules fired in 0s.
    PASS cache_messages
    model cache_pipeline: 434903 states, 2470868 rules fired in 178s.
    PASS cache_pipeline

The message model has two slices, one query each, and two nodes on one cache
index, and treats every message that a state does not expect as an error.
The cycle model follows the lookup pipeline register by register, with the
tag port shared by the fill, the invalidate, the clearing walker and the
lookup. Both stay under the five minutes that the run allows each model.
Neither gave a counterexample, so no bench test was derived from one.

What the models leave out, as their headers say: a line is two beats instead
of eight, each slice has one query (two queries of one slice waiting on one
node are not modelled), the message model lets one read be outstanding for
one index, the cycle model has one line bus, and only one core reset is taken
in a run.
