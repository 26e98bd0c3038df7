Timing of release 1.2 at 900 MHz
================================

Before any change for the 900 MHz grade, release 1.2's routed layouts were
timed at 1111 ps with the grade's functional constraints
(``constraints/search_slice_900_func.sdc`` and
``constraints/mazurka_900_func.sdc``) and the flow's extracted parasitics:
setup at SS and hold at FF, at each level and flat. The layouts are those of
``make release-1.2``, whose five files came out with the SHA-256 of
``runs/release-1.2.sha256``. ``scripts/timing_classes.tcl`` sorts every end
with less than 150 ps of setup slack, or 25 ps of hold slack, by the class of
its worst path, and ``scripts/boundary_budgets.tcl`` measures each slice pin's
share of the top and of the slice, seen flat. ``make classes
CLASSES_ROOT=build/r12`` runs both (run ``timing-900-r12``).

The slice was timed twice. The first time, the grade's SDC was edited by hand
back to release 1.2's port budgets of 800 ps each way (``sed`` on a copy in
the build folder), to show what the old split does at the new clock. The
second time it was timed with the grade's own split, which this record
derives.

Worst and total negative slack
------------------------------

====================================  ==============  ========  ======  =============  ======
Level                                 Setup SS (ps)   TNS (ps)  Ends    Hold FF (ps)   Ends
====================================  ==============  ========  ======  =============  ======
Slice, release 1.2's budgets (0.8)    -14.5           -80.8     9       +11.1          0
Slice, the grade's budgets            +4.5            0         0       +11.1          0
Top                                   +30.0           0         0       +6.6           0
Flat                                  +4.5            0         0       +5.0           0
====================================  ==============  ========  ======  =============  ======

"Ends" counts the failing ends. Every failing end of the slice with the old
budgets is a slice input: ``line_error`` into the clock gates of the line
buffer's beats (an ICG setup time of 84 ps), and ``line_ids`` into the beat
registers. Flat, every path through a slice pin has at least 144.7 ps, so the
old split, not the layout, failed the slice.

Setup at SS by class
--------------------

The worst slack of each class, and the number of ends under 150 ps.

==================================  ================  ================  ================
Class                               Slice             Top               Flat
==================================  ================  ================  ================
Merge loop                          +4.5 (758)        --                +4.5 (3,032)
Clock-gate enables                  +23.6 (56)        +30.5 (48)        +23.6 (275)
Cache pipeline                      --                +30.0 (123)       +30.0 (123)
Chip port, host output              --                +68.7 (64)        +37.1 (65)
Register block (``u_regs``)         --                +38.4 (81)        +38.4 (81)
SRAM write, cache                   --                +42.2 (42)        +42.2 (42)
Chip port, memory input             --                +47.1 (24)        +55.0 (16)
SRAM write, ID table                --                +80.1 (206)       +80.1 (206)
Chip port, scan output              --                +94.8 (19)        +63.2 (19)
Visited filter                      +64.1 (1)         --                +64.1 (4)
Slice inputs (grade's budgets)      +67.0 (395)       --                --
Batch sorter                        +74.7 (1,469)     --                +74.7 (5,876)
Slice outputs (grade's budgets)     +85.2 (124)       --                --
Chip port, host input               --                +97.9 (33)        +105.8 (23)
Corridor stages                     --                +98.2 (5)         +98.2 (5)
Line buffer                         +106.0 (4)        --                +106.0 (16)
Router                              --                +107.0 (128)      +107.0 (128)
Chip port, scan input               --                +123.6 (5)        +131.4 (4)
SRAM write, queue                   +123.7 (8)        --                +123.7 (32)
Slice boundary, flat                --                +144.7 (2)        +144.7 (8)
Result drain                        +145.5 (6)        --                +145.5 (24)
==================================  ================  ================  ================

No SRAM read path and no dot-product or memory output has less than 150 ps.
At the top the slice boundary is timed against the slice's timing views, flat
through both levels.

The worst path of the whole design is the merge loop, the same in every
slice (slack +4.5 ps, 1245.3 ps of arrival against 1249.9 ps required)::

    u_queue_merger.batch[48]$_DFFE_PP_/CLK      229.4  (launch clock)
    u_queue_merger.batch[48]$_DFFE_PP_/QN       332.3
    ... 23 cells, 11 of them AO/OA complex gates ...
    u_queue_merger.queue_left[5]$_DFFE_PP_/D   1245.3
    capture clock 190.9, uncertainty -40.0, CRPR +17.9, setup -29.9

Its capture register is clocked 38.5 ps before its launch register, which the
slice's 40 ps skew bound and 30 ps of intended skew allow.

Hold at FF by class
-------------------

No end fails hold at FF. The classes with the least slack, flat:

==================================  ================
Class                               Flat hold FF (ps)
==================================  ================
Chip port, memory input             +5.0
Chip port, scan input               +5.5
Chip port, host input               +6.6
Corridor stages                     +6.6
Router                              +8.0
Issuer                              +8.1
Cache pipeline                      +8.2
Chip port, dot-product input        +9.0
Slice boundary, slice to top        +12.0
Merge loop                          +15.0
==================================  ================

Hold is the same at both grades, since neither the clock tree nor the hold
checks depend on the period.

Slice pins: the split of each cycle
-----------------------------------

Into a slice, the top's share of a path is the arrival at the first cell
inside the slice, against the slice's mean clock arrival at its registers.
Out of a slice, it is the time that the top needs after the last cell inside
it. The slice's share is the rest of the period less the flat slack. To get
a budget that the slice's own sign-off reads the same way, each group's
share of the top was then taken against the slice's own reference: release
1.2's budget (800 ps) plus the slice's own slack less the flat slack.

======================  ==========  ========  ==========  ==========  =======  ========  ========
Pins                    Top, flat   Flat      Slice at    Top         Budget   Top       Slice
                                    slack     0.8 ns      share                margin    margin
======================  ==========  ========  ==========  ==========  =======  ========  ========
``bist_start`` in       413.7       +413.8    +77.7       463.9       740      276.1     137.7
``cmd_count`` in        265.9       +580.3    +80.1       299.8       740      440.2     140.1
``cmd_entry`` in        251.4       +564.4    +79.8       315.4       740      424.6     139.8
``cmd_hop_limit`` in    256.8       +592.5    +85.8       293.3       740      446.7     145.8
``cmd_length`` in       222.8       +648.8    +106.4      257.6       740      482.4     166.4
``cmd_query`` in        289.6       +574.5    +99.5       325.0       740      415.0     159.5
``cmd_valid`` in        624.9       +223.2    +61.7       638.5       740      101.5     121.7
``ids_credit`` in       639.2       +174.7    +62.5       687.8       740      52.2      122.5
``line_error`` in       455.7       +325.2    -14.5       460.3       700      239.7     85.5
``line_ids`` in         627.9       +156.5    -12.8       630.7       700      69.3      87.2
``line_query`` in       592.5       +233.3    +70.4       637.1       700      62.9      170.4
``res_credit`` in       646.9       +188.4    +57.7       669.3       740      70.7      117.7
``ret_batch`` in        509.9       +357.3    +107.5      550.2       790      239.8     117.5
``ret_dist`` in         723.8       +144.7    +90.2       745.5       790      44.5      100.2
``ret_id`` in           644.1       +213.3    +84.9       671.6       790      118.4     94.9
``ret_last`` in         690.7       +166.7    +108.5      741.8       790      48.2      118.5
``ret_query`` in        599.2       +216.2    +57.0       640.8       790      149.2     67.0
``ret_valid`` in        675.1       +144.9    +60.6       715.7       790      74.3      70.6
``rst_n`` in            370.5       +478.6    +100.0      421.4       740      318.6     160.0
``scan_in`` in          588.9       +241.4    +62.1       620.7       740      119.3     122.1
``bist_done`` out       644.8       +248.2    +30.5       582.3       720      137.7     110.5
``bist_fail`` out       583.5       +275.1    +21.8       546.7       720      173.3     101.8
``ids_batch`` out       592.2       +283.2    +26.8       543.6       720      176.4     106.8
``ids_id`` out          624.7       +270.8    +22.7       551.9       720      168.1     102.7
``ids_last`` out        489.8       +396.3    +29.4       433.1       720      286.9     109.4
``ids_query`` out       616.1       +234.7    +22.0       587.3       720      132.7     102.0
``ids_valid`` out       560.9       +333.5    +28.4       494.9       720      225.1     108.4
``line_free`` out       666.8       +252.6    +67.4       614.8       720      105.2     147.4
``req_node`` out        538.3       +357.4    +22.6       465.2       720      254.8     102.6
``req_query`` out       460.8       +427.7    +18.0       390.3       720      329.7     98.0
``req_valid`` out       596.0       +258.4    +22.2       563.8       720      156.2     102.2
``res_last`` out        587.3       +339.9    +54.6       514.7       720      205.3     134.6
``res_query`` out       698.6       +186.3    +33.1       646.8       720      73.2      113.1
``res_valid`` out       554.2       +366.6    +48.8       482.2       720      237.8     128.8
``res_word`` out        779.8       +147.2    +5.2        658.0       720      62.0      85.2
``ret_free`` out        549.2       +353.3    +53.6       500.3       720      219.7     133.6
``scan_out`` out        701.2       +189.2    +28.9       639.7       720      80.3      108.9
``stat_merge`` out      647.4       +263.0    +51.2       588.2       720      131.8     131.2
``stat_merge_max`` out  438.9       +487.0    +37.1       350.1       720      369.9     117.1
======================  ==========  ========  ==========  ==========  =======  ========  ========

All figures are in ps. "Top, flat" is the top's share against the slice's
mean clock arrival seen flat, "Slice at 0.8 ns" the slice's own worst slack
on those pins with release 1.2's budgets, and "Top share" the top's share
against the slice's own reference, which the budget is set against. The top's
margin is the budget less that share, and the slice's margin is what the
slice keeps at the new budget.

The grade's budgets are 700 ps for the cache line stream (``line_*``), 790
ps for the returned distances (``ret_*``), 740 ps for the other inputs and
720 ps for every output. Against release 1.2's delays, each leaves the top at
least 44 ps (``ret_dist``) and the slice at least 67 ps (``ret_query``). The
sum was confirmed by flat timing at SS and FF of release 1.3's layouts (run
record Implementation of release 1.3).

What this record does not cover
-------------------------------

The parasitics are the flow's own extraction, not sign-off's, and crosstalk
is not analysed. Shift mode was not timed here; its 10 ns clock is the same
in both grades. The hold figures are those of release 1.2's hold cells, which
a new implementation replaces.
