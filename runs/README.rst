Runs
====

Each run is named by what it ran and the commit it ran on, and a record
stands beside this table for each run that decided something. The table takes
its figures from those records, from ``signoff.csv`` and from the runs'
sign-off reports. WNS is the worst setup slack in mode ``func`` at SS, and
the worst hold is the least hold slack in mode ``func`` over the corners that
the run timed. Overflow is the number of global-route tracks over capacity
after the router's last iteration, the DRC count is the number of markers
that sign-off judged, and the area is that of the die, which the core fills.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Overflow
     - DRC count
     - Area (um2)
     - Record
   * - ``protocol-model``
     - cache models
     - model check
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - ``protocol-model.rst``
   * - ``bench-032a464``
     - ``mazurka``
     - RTL bench
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - ``bench.rst``
   * - ``bench-6cd2f0a``
     - ``mazurka``
     - RTL bench
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - ``bench.rst``
   * - ``place-6cd2f0a``
     - ``search_slice``
     - detailed placement [#placed]_
     - +76.9
     - 0
     - +7.2
     - [#placed]_
     - [#placed]_
     - 19,369
     - ``placement.rst``
   * - ``place-6cd2f0a``
     - ``mazurka``
     - detailed placement [#placed]_
     - -16.3
     - -32.3
     - +6.6
     - [#placed]_
     - [#placed]_
     - 138,312
     - ``placement.rst``
   * - ``ci-25ed18b``
     - both
     - slice placed, early sign-off
     - [#ci]_
     - [#ci]_
     - [#ci]_
     - [#ci]_
     - [#ci]_
     - [#ci]_
     - [#norecord]_
   * - ``coverage-8addd99``
     - both
     - RTL coverage
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - ``first-pass.rst``
   * - ``ci-7bfd9be``
     - both
     - slice placed, early sign-off
     - [#ci]_
     - [#ci]_
     - [#ci]_
     - [#ci]_
     - [#ci]_
     - [#ci]_
     - [#norecord]_
   * - ``signoff-slice-7bfd9be``
     - ``search_slice``
     - sign-off, PASS
     - +121.2
     - 0 [#tns]_
     - +6.7
     - [#nolog]_
     - 0 [#drc]_
     - 19,262
     - ``first-pass.rst``
   * - ``verify-cf15c05``
     - both
     - netlist simulation
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - ``first-pass.rst``
   * - ``signoff-mazurka-prefreeze``
     - ``mazurka``
     - sign-off, FAIL
     - +171.8
     - 0 [#tns]_
     - +4.9
     - [#nolog]_
     - 15 [#m9]_
     - [#prefreeze]_
     - ``first-pass.rst``
   * - ``signoff-mazurka-cf15c05``
     - ``mazurka``
     - sign-off, no verdict read
     - [#slackonly]_
     - 0 [#tns]_
     - [#slackonly]_
     - [#nolog]_
     - [#running]_
     - 138,312
     - ``first-pass.rst``
   * - ``gatesim-546dadf``
     - ``mazurka``
     - gate-level runs
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - ``top-signoff.rst``
   * - ``ci-82d6fb3``
     - both
     - slice placed, early sign-off
     - [#ci]_
     - [#ci]_
     - [#ci]_
     - [#ci]_
     - [#ci]_
     - [#ci]_
     - [#norecord]_
   * - ``ir-f695313``
     - ``mazurka``
     - static drop
     - [#ironly]_
     - [#ironly]_
     - [#ironly]_
     - [#ironly]_
     - [#ironly]_
     - 138,312
     - ``top-signoff.rst``
   * - ``signoff-slice-f695313``
     - ``search_slice``
     - sign-off, PASS
     - [#slackonly]_
     - 0 [#tns]_
     - [#slackonly]_
     - [#nolog]_
     - 0 [#drc]_
     - 19,262
     - ``top-signoff.rst``
   * - ``signoff-mazurka-f695313``
     - ``mazurka``
     - sign-off, FAIL
     - [#slackonly]_
     - 0 [#tns]_
     - [#slackonly]_
     - [#nolog]_
     - 8 [#drc]_
     - 138,312
     - ``top-signoff.rst``
   * - ``signoff-slice-bc1145a``
     - ``search_slice``
     - sign-off, PASS
     - +121.2
     - 0 [#tns]_
     - +6.7
     - 0 [#overflow]_
     - 0 [#drc]_
     - 19,262
     - ``top-signoff.rst``
   * - ``verify-bc1145a``
     - both
     - netlist simulation
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - ``top-signoff.rst``
   * - ``flat-bc1145a``
     - both, flat
     - flat timing
     - +127.5
     - 0 [#tns]_
     - +8.2
     - [#reader]_
     - [#reader]_
     - [#reader]_
     - ``top-signoff.rst``
   * - ``check-df4af27``
     - both
     - floorplan check
     - [#reader]_
     - [#reader]_
     - [#reader]_
     - [#reader]_
     - [#reader]_
     - [#reader]_
     - ``top-signoff.rst``
   * - ``handoff-bc1145a``
     - both
     - hand-off views
     - [#reader]_
     - [#reader]_
     - [#reader]_
     - [#reader]_
     - [#reader]_
     - [#reader]_
     - [#norecord]_
   * - ``signoff-mazurka-df4af27``
     - ``mazurka``
     - sign-off, PASS
     - +140.2
     - 0 [#tns]_
     - +8.7
     - 14 [#overflow]_
     - 0 [#drc]_
     - 138,312
     - ``top-signoff.rst``
   * - ``drop-df4af27``
     - both
     - drop of each placement
     - [#reader]_
     - [#reader]_
     - [#reader]_
     - [#reader]_
     - [#reader]_
     - [#reader]_
     - ``top-signoff.rst``
   * - ``ci-df4af27``
     - both
     - slice placed, early sign-off
     - [#ci]_
     - [#ci]_
     - [#ci]_
     - [#ci]_
     - [#ci]_
     - [#ci]_
     - [#norecord]_
   * - ``make-signoff-fa7f34c``
     - both
     - whole sign-off, PASS
     - [#again]_
     - [#again]_
     - [#again]_
     - [#again]_
     - [#again]_
     - [#again]_
     - [#norecord]_
   * - ``layout-c1c4de5``
     - ``search_slice``
     - GDS [#flowslack]_
     - +101.5
     - 0
     - +9.9
     - 3
     - 0 [#router]_
     - 19,262
     - ``hold-and-scan.rst``
   * - ``layout-c1c4de5``
     - ``mazurka``
     - GDS [#flowslack]_
     - +123.2
     - 0
     - +6.1
     - 18
     - 0 [#router]_
     - 138,312
     - ``hold-and-scan.rst``
   * - ``crosstalk-c1c4de5``
     - ``mazurka``
     - timing ECO [#flowslack]_
     - +117.8
     - 0
     - +11.2
     - 11
     - 0 [#router]_
     - 138,312
     - ``hold-and-scan.rst``
   * - ``census-c1c4de5``
     - both
     - hold cell census
     - [#reader2]_
     - [#reader2]_
     - [#reader2]_
     - [#reader2]_
     - [#reader2]_
     - [#reader2]_
     - ``hold-and-scan.rst``
   * - ``signoff-slice-c1c4de5``
     - ``search_slice``
     - sign-off, PASS
     - +105.7
     - 0 [#tns]_
     - +8.9
     - 3 [#overflow2]_
     - 0 [#drc]_
     - 19,262
     - ``hold-and-scan.rst``
   * - ``signoff-mazurka-de72515``
     - ``mazurka``
     - sign-off, stopped [#stopped]_
     - [#stopped]_
     - [#stopped]_
     - [#stopped]_
     - [#stopped]_
     - [#stopped]_
     - [#stopped]_
     - ``hold-and-scan.rst``
   * - ``signoff-slice-4ecc63d``
     - ``search_slice``
     - sign-off, stopped [#stopped]_
     - [#stopped]_
     - [#stopped]_
     - [#stopped]_
     - [#stopped]_
     - [#stopped]_
     - [#stopped]_
     - ``hold-and-scan.rst``
   * - ``ci-3d37ce7``
     - both
     - slice placed, early sign-off
     - [#ci]_
     - [#ci]_
     - [#ci]_
     - [#ci]_
     - [#ci]_
     - [#ci]_
     - [#norecord]_
   * - ``signoff-slice-3d37ce7``
     - ``search_slice``
     - sign-off, PASS
     - +105.7
     - 0 [#tns]_
     - +8.9
     - 3 [#overflow2]_
     - 0 [#drc]_
     - 19,262
     - ``hold-and-scan.rst``
   * - ``checks-e246504``
     - both
     - flat timing, floorplan checks, own checks
     - +117.2 [#flat]_
     - 0
     - +6.1 [#flat]_
     - [#reader2]_
     - [#reader2]_
     - [#reader2]_
     - ``hold-and-scan.rst``
   * - ``signoff-mazurka-e246504``
     - ``mazurka``
     - sign-off, PASS
     - +125.9
     - 0 [#tns]_
     - +6.0
     - 18 [#overflow2]_
     - 0 [#drc]_
     - 138,312
     - ``hold-and-scan.rst``
   * - ``drop-e246504``
     - both
     - drop of each placement
     - [#reader2]_
     - [#reader2]_
     - [#reader2]_
     - [#reader2]_
     - [#reader2]_
     - [#reader2]_
     - ``hold-and-scan.rst``
   * - ``handoff-e246504``
     - both
     - hand-off views and SDC check
     - [#reader2]_
     - [#reader2]_
     - [#reader2]_
     - [#reader2]_
     - [#reader2]_
     - [#reader2]_
     - [#norecord]_
   * - ``release-1.0 make signoff``
     - both
     - whole sign-off, PASS
     - +105.7 / +125.9
     - 0 [#tns]_
     - +8.9 / +6.0
     - 3 / 18 [#overflow2]_
     - 0 [#drc]_
     - 19,262 / 138,312
     - ``release-1.0.rst``
   * - ``release-1.0 slice release bars``
     - ``search_slice``
     - sign-off with release bars, PASS
     - +105.7
     - 0 [#tns]_
     - +8.9
     - 3 [#overflow2]_
     - 0 [#drc]_
     - 19,262
     - ``release-1.0.rst``
   * - ``release-1.0 top release bars``
     - ``mazurka``
     - sign-off with release bars, PASS
     - +125.9
     - 0 [#tns]_
     - +6.0
     - 18 [#overflow2]_
     - 0 [#drc]_
     - 138,312
     - ``release-1.0.rst``
   * - ``release-1.0 slice DRC draw 2``
     - ``search_slice``
     - DRC, seed 2
     - [#reader2]_
     - [#reader2]_
     - [#reader2]_
     - [#reader2]_
     - 0 [#drc]_
     - 19,262
     - ``release-1.0.rst``

   * - ``rebuild-acdd274``
     - both
     - release 1.0 rebuilt to GDS
     - +105.7 / +125.9 [#same]_
     - 0 [#tns]_
     - +8.9 / +6.0 [#same]_
     - 3 / 18 [#overflow2]_
     - 0 / 0 [#same]_
     - 19,262 / 138,312
     - ``release-1.1.rst``
   * - ``eco-bdbad88``
     - ``mazurka``
     - counter-clear ECO, to GDS
     - +95.0 [#ecoflow]_
     - 0 [#tns]_
     - +6.1 [#ecoflow]_
     - [#ecoflow]_
     - 0 [#ecoflow]_
     - 138,312
     - ``counter-clear-eco.rst``
   * - ``signoff-eco-0546b4a``
     - ``mazurka``
     - sign-off of the ECO without DRC, PASS of every check run
     - +123.8
     - 0 [#tns]_
     - +6.0
     - [#ecoflow]_
     - not run
     - 138,312
     - ``counter-clear-eco.rst``
   * - ``release-1.1 make signoff``
     - both
     - whole sign-off, PASS
     - +105.7 / +123.8
     - 0 [#tns]_
     - +8.9 / +6.0
     - 3 / 18 [#overflow2]_
     - 0 [#drc]_
     - 19,262 / 138,312
     - ``release-1.1.rst``
   * - ``release-1.1 slice release bars``
     - ``search_slice``
     - sign-off with release bars, PASS
     - +105.7
     - 0 [#tns]_
     - +8.9
     - 3 [#overflow2]_
     - 0 [#drc]_
     - 19,262
     - ``release-1.1.rst``
   * - ``release-1.1 top DRC draw 3``
     - ``mazurka``
     - DRC, seed 3, on the ECO's layout
     - [#drconly]_
     - [#drconly]_
     - [#drconly]_
     - [#drconly]_
     - 0 [#drc]_
     - 138,312
     - ``release-1.1.rst``
   * - ``release-1.1-bars``
     - ``mazurka``
     - sign-off with release bars on the ECO's layout, PASS
     - +123.8
     - 0 [#tns]_
     - +6.0
     - [#ecoflow]_
     - 0 [#drc]_
     - 138,312
     - ``release-1.1.rst``
   * - ``recovery-1.2 slice g``
     - ``search_slice``
     - final layout of release 1.2's settings
     - +108.4 [#layoutonly]_
     - 0 [#tns]_
     - +10.8 [#layoutonly]_
     - 0
     - [#nodrc]_
     - 19,262
     - ``recovery-1.2.rst``
   * - ``recovery-1.2 top g``
     - ``mazurka``
     - final layout of release 1.2's settings
     - +157.9 [#layoutonly]_
     - 0 [#tns]_
     - +9.4 [#layoutonly]_
     - 20
     - [#nodrc]_
     - 138,312
     - ``recovery-1.2.rst``
   * - ``recovery-1.2 slice h``
     - ``search_slice``
     - final layout, width from the 54% starting utilization
     - +129.6 [#layoutonly]_
     - 0 [#tns]_
     - +10.1 [#layoutonly]_
     - 1
     - [#nodrc]_
     - 18,511
     - ``recovery-1.2.rst``
   * - ``recovery-1.2 top h``
     - ``mazurka``
     - final layout, the top's region widened to what slice h leaves
     - +163.2 [#layoutonly]_
     - 0 [#tns]_
     - +8.1 [#layoutonly]_
     - not kept
     - [#nodrc]_
     - 138,312
     - ``recovery-1.2.rst``
   * - ``recovery-1.2 top i``
     - ``mazurka``
     - final layout, release 1.1's region, empty ends of the slices' band
     - +169.0 [#layoutonly]_
     - 0 [#tns]_
     - +6.6 [#layoutonly]_
     - 20
     - [#nodrc]_
     - 138,312
     - ``recovery-1.2.rst``
   * - ``release-1.2``
     - ``search_slice``
     - release run, PASS
     - +126.1
     - 0 [#tns]_
     - +11.1
     - 1
     - 0 [#drc]_
     - 18,511
     - ``release-1.2.rst``
   * - ``release-1.2``
     - ``mazurka``
     - release run, PASS
     - +182.4
     - 0 [#tns]_
     - +4.6
     - 20
     - 0 [#drc]_
     - 138,312
     - ``release-1.2.rst``
   * - ``release-1.2-draw``
     - ``mazurka``
     - DRC, seed 12, on release 1.2's layout rebuilt
     - [#drconly]_
     - [#drconly]_
     - [#drconly]_
     - [#drconly]_
     - 0 [#drc]_
     - 138,312
     - ``release-1.2.rst``
   * - ``timing-900-r12``
     - both levels
     - release 1.2's final layouts timed at 1111 ps
     - +4.5 flat, -14.5 slice at 0.8 ns budgets [#layoutonly]_
     - -80.8 (slice)
     - +5.0 flat [#layoutonly]_
     - none made
     - [#nodrc]_
     - 138,312
     - ``timing-900.rst``
   * - ``implement-1.3 slice a``
     - ``search_slice``
     - final layout at 1111 ps
     - +59.5 [#layoutonly]_
     - 0 [#tns]_
     - +8.7 [#layoutonly]_
     - not kept
     - [#nodrc]_
     - 18,510.8
     - ``implement-1.3.rst``
   * - ``implement-1.3 top a``
     - ``mazurka``
     - final layout at 1111 ps, hold repair changed
     - +138.7 [#layoutonly]_
     - 0 [#tns]_
     - +9.8 [#layoutonly]_
     - not kept
     - [#nodrc]_
     - 138,312
     - ``implement-1.3.rst``
   * - ``implement-1.3 top b``
     - ``mazurka``
     - final layout at 1111 ps, hold repair changed
     - +118.8 [#layoutonly]_
     - 0 [#tns]_
     - +7.3 [#layoutonly]_
     - not kept
     - [#nodrc]_
     - 138,312
     - ``implement-1.3.rst``
   * - ``implement-1.3 top c``
     - ``mazurka``
     - final layout at 1111 ps, hold repair changed
     - +137.0 [#layoutonly]_
     - 0 [#tns]_
     - +5.6 [#layoutonly]_
     - not kept
     - [#nodrc]_
     - 138,312
     - ``implement-1.3.rst``
   * - ``implement-1.3 top d``
     - ``mazurka``
     - final layout at 1111 ps, hold repair changed
     - +135.6 [#layoutonly]_
     - 0 [#tns]_
     - +5.5 [#layoutonly]_
     - not kept
     - [#nodrc]_
     - 138,312
     - ``implement-1.3.rst``
   * - ``implement-1.3 top e``
     - ``mazurka``
     - final layout at 1111 ps, hold repair changed
     - +108.0 [#layoutonly]_
     - 0 [#tns]_
     - +9.7 [#layoutonly]_
     - not kept
     - [#nodrc]_
     - 138,312
     - ``implement-1.3.rst``
   * - ``implement-1.3 top f``
     - ``mazurka``
     - final layout at 1111 ps, hold repair changed
     - +112.8 [#layoutonly]_
     - 0 [#tns]_
     - +8.9 [#layoutonly]_
     - not kept
     - [#nodrc]_
     - 138,312
     - ``implement-1.3.rst``
   * - ``signoff-slice-900``
     - ``search_slice``
     - sign-off of slice a, SIGNOFF PASS
     - +64.7
     - 0
     - +9.5
     - not kept
     - 0 [#drc]_
     - 18,510.8
     - ``implement-1.3.rst``
   * - ``signoff-mazurka-900``
     - ``mazurka``
     - sign-off of top f in three runs
     - +107.9
     - 0
     - +4.7
     - not kept
     - 0 [#drc]_
     - 138,312
     - ``implement-1.3.rst``
   * - ``timing-900-r13``
     - both levels
     - release 1.3's final layouts by class at 1111 ps
     - +59.5 flat [#layoutonly]_
     - 0
     - +8.2 flat [#layoutonly]_
     - none made
     - [#nodrc]_
     - 138,312
     - ``implement-1.3.rst``
   * - ``reference-1.2``
     - both levels
     - release 1.2 rebuilt at commit ``7aa39da`` by ``scripts/build_at.sh``
     - +129.6, +169.0 [#layoutonly]_
     - 0
     - +10.1, +6.6 [#layoutonly]_
     - not read
     - [#nodrc]_
     - 18,511 and 138,312
     - ``release-1.4.rst``
   * - ``r14-no-settings``
     - ``search_slice``
     - routed, without release 1.2's settings
     - +102.7 [#layoutonly]_
     - 0
     - +10.3 [#layoutonly]_
     - not read
     - [#nodrc]_
     - 18,672
     - ``release-1.4.rst``
   * - ``implement-1.4``
     - ``search_slice``
     - routed and streamed (``make r14``)
     - +92.2 [#layoutonly]_
     - 0
     - +8.8 [#layoutonly]_
     - 11
     - [#nodrc]_
     - 18,672
     - ``release-1.4.rst``
   * - ``implement-1.4``
     - ``mazurka``
     - routed and streamed (``make r14``)
     - +166.8 [#layoutonly]_
     - 0
     - +9.1 [#layoutonly]_
     - 13
     - [#nodrc]_
     - 138,312
     - ``release-1.4.rst``
   * - ``signoff-slice-1.4``
     - ``search_slice``
     - sign-off with ``--record``, SIGNOFF PASS
     - +106.4
     - 0
     - +8.2
     - 11
     - 0 [#drc]_
     - 18,672
     - ``release-1.4.rst``
   * - ``signoff-mazurka-1.4``
     - ``mazurka``
     - sign-off with ``--record``, stopped in ``faults``
     - +176.4
     - 0
     - +9.1
     - 13
     - 0 [#drc]_
     - 138,312
     - ``release-1.4.rst``
   * - ``release-1.4``
     - ``search_slice``
     - release run, PASS
     - +106.4
     - 0 [#tns]_
     - +8.2
     - 11
     - 0 [#drc]_
     - 18,672
     - ``release-1.4.rst``
   * - ``release-1.4``
     - ``mazurka``
     - release run, PASS
     - +176.4
     - 0 [#tns]_
     - +9.1
     - 13
     - 0 [#drc]_
     - 138,312
     - ``release-1.4.rst``

   * - ``implement-1.5``
     - ``search_slice``
     - routed and streamed (``make r15``)
     - +132.9 [#layoutonly]_
     - 0
     - +10.0 [#layoutonly]_
     - 1
     - [#nodrc]_
     - 18,672
     - ``release-1.5.rst``
   * - ``implement-1.5``
     - ``mazurka``
     - routed and streamed (``make r15``)
     - +139.1 [#layoutonly]_
     - 0
     - +8.8 [#layoutonly]_
     - 17
     - [#nodrc]_
     - 138,312
     - ``release-1.5.rst``
   * - ``signoff-slice-1.5``
     - ``search_slice``
     - sign-off with ``--record``, SIGNOFF PASS
     - +131.5
     - 0
     - +12.1
     - 1
     - 0 [#drc]_
     - 18,672
     - ``release-1.5.rst``
   * - ``workload-seeds-1.5``
     - both benches
     - workload run at 60 seeds
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - ``release-1.5.rst``
   * - ``release-1.5-stopped``
     - both levels
     - release run, stopped during the slice's sign-off
     - [#norecord]_
     - [#norecord]_
     - [#norecord]_
     - [#norecord]_
     - [#norecord]_
     - [#norecord]_
     - ``release-1.5.rst``
   * - ``release-1.5``
     - ``search_slice``
     - release run, PASS
     - +131.5
     - 0 [#tns]_
     - +12.1
     - 1
     - 0 [#drc]_
     - 18,672
     - ``release-1.5.rst``
   * - ``release-1.5``
     - ``mazurka``
     - whole sign-off run, stopped for memory in ``faults``
     - +139.1 [#layoutonly]_
     - 0 [#tns]_
     - +8.8 [#layoutonly]_
     - 17
     - 0 [#drc]_
     - 138,312
     - ``release-1.5.rst``
   * - ``signoff-slice-1.5b``
     - ``search_slice``
     - sign-off, SIGNOFF PASS
     - +131.5
     - 0 [#tns]_
     - +12.1
     - 1
     - 0 [#drc]_
     - 18,672
     - ``release-1.5.rst``
   * - ``signoff-top-1.5``
     - ``mazurka``
     - sign-off of the recorded figures with ``--record``
     - +149.6
     - 0 [#tns]_
     - +8.6
     - 17
     - [#nodrc]_
     - 138,312
     - ``release-1.5.rst``
   * - ``release-1.5-top``
     - ``mazurka``
     - release run, PASS
     - +149.6
     - 0 [#tns]_
     - +8.6
     - 17
     - 0 [#drc]_
     - 138,312
     - ``release-1.5.rst``
   * - ``drc-top-1.5-seed15``
     - ``mazurka``
     - sign-off DRC alone, second draw of windows
     - [#drconly]_
     - [#drconly]_
     - [#drconly]_
     - [#drconly]_
     - 0 [#drc]_
     - 138,312
     - ``release-1.5.rst``
   * - ``hold-top-1.5``
     - ``mazurka``
     - hold analysis of the final layouts of releases 1.4 and 1.5
     - [#norecord]_
     - [#norecord]_
     - -9.1 [#unpadded]_
     - [#norecord]_
     - [#norecord]_
     - 138,312
     - ``release-1.5.rst``
   * - ``mut-merge-1387dfb``
     - ``mazurka``
     - RTL bench, ``filter`` run on a hand-made fault
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - ``bench.rst``
   * - ``faults-top-1387dfb``
     - ``mazurka``
     - sign-off faults alone, PASS
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - ``bench.rst``
   * - ``bench-top-1387dfb``
     - ``mazurka``
     - sign-off bench, release 1.5, PASS
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - ``bench.rst``
   * - ``bench-slice-1387dfb``
     - ``search_slice``
     - sign-off bench, release 1.5, PASS
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - ``bench.rst``
   * - ``bench-12-1387dfb``
     - ``mazurka``
     - sign-off bench, the frozen sources, PASS
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - ``bench.rst``
   * - ``bench-cc-1387dfb``
     - ``mazurka``
     - sign-off bench, the counter-clear ECO's sources, PASS
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - [#nolayout]_
     - ``bench.rst``
   * - ``ci-1387dfb``
     - both
     - slice placed, early sign-off, every CI step passed
     - [#ci]_
     - [#ci]_
     - [#ci]_
     - [#ci]_
     - [#ci]_
     - [#ci]_
     - ``bench.rst``

.. [#nolayout] The run made no layout and timed none. It checked models,
   ran the bench on the RTL, measured coverage or simulated netlists.
.. [#placed] The run stopped after detailed placement, before routing, so it
   has no overflow or DRC count. Its slack is at SS with placement parasitics
   and ideal clocks.
.. [#ci] CI places the slice and keeps its figures only in its own build
   folder, from which no record took them.
.. [#norecord] No record: the run confirmed what other runs had decided.
.. [#tns] The run reports only the worst slack. TNS is 0 because the worst
   setup slack is positive, or, where no slack figure is given, because the
   slack check passed.
.. [#nolog] The global route log of this layout was not kept with the
   record.
.. [#drc] Markers that sign-off judged, in the windows that its deck drew.
.. [#ecoflow] The layout tool's own extraction and router check, at the end
   of the ECO stage, which routes the changed nets incrementally and reports
   no overflow.
.. [#drconly] The run checked DRC alone.
.. [#layoutonly] The layout's own final report at SS (setup) and FF (hold),
   not sign-off's.
.. [#nodrc] No sign-off DRC ran on this layout. The router reported no
   antenna violation.
.. [#same] The layouts equal those of commit ``c1c4de5`` by SHA-256, so the
   figures are those of that layout's sign-off runs.
   On the layouts of commit ``bc1145a`` the whole sign-off of run
   ``make-signoff-fa7f34c`` drew 42 of the slice's 208 windows and 286 of the
   top's 1,428, and run ``signoff-mazurka-df4af27`` drew 286 of the top's.
   Markers of rules that the kit's stock blocks also break are not judged.
.. [#m9] Markers of the M9 width rule, the one DRC failure that the record
   counts.
.. [#prefreeze] The top was built from the RTL just before the freeze, with
   an outline that the record does not give.
.. [#slackonly] The record gives only that the slack check passed, with no
   figure.
.. [#running] The DRC was still running when the record was written, and its
   count was never read.
.. [#ironly] The run ran the static drop check alone.
.. [#overflow] From the global route log of the layout of commit ``bc1145a``,
   which the run judged. The top's 14 tracks all had free tracks beside them,
   and detailed routing ended with no violation at either level.
.. [#reader] The run read the layouts of commit ``bc1145a`` or the sign-off
   reports on them and made no layout, so these figures are those of the
   sign-off rows of that commit.
.. [#again] The run found every layout stage up to date and signed off the
   layouts of commit ``bc1145a`` again. Sign-off's record check found its
   figures equal to those of ``signoff-slice-bc1145a`` and
   ``signoff-mazurka-df4af27``, which the table gives.

.. [#flowslack] The flow's own figures on its extraction of the final layout,
   at SS for setup and at FF for hold, in both modes.
.. [#router] Violations that the router's checker left after the timing ECO.
.. [#stopped] Stopped once the gate-level run had failed on the memory model
   (run record Hold cells and scan enable), so it wrote no report.
.. [#flat] Flat timing of both levels at SS (setup) and FF (hold).
.. [#overflow2] From the global route log of the layout of commit
   ``c1c4de5``, which the run judged. Detailed routing ended with no violation
   at either level.
.. [#reader2] The run read the layouts of commit ``c1c4de5`` and made none.
.. [#unpadded] The worst hold slack at FF of the top's padded register to
   register ends of release 1.5 with their hold cells discounted (-3.0 ps
   in release 1.4).

Commands
--------

``protocol-model``
   ``make model`` at ``bad9549``. Both cache models pass, 435,000 states in
   178 s for the pipeline.

``bench-032a464``
   ``signoff run signoff/mazurka.toml --only lock,design,bench`` at
   ``032a464`` (``RETURN_BATCHES`` = 2). Bench 14 of 16 items, 0.900
   distances a cycle. The two failures were ready signals high in the third
   cycle of a core reset, against a specification that said the second.

``bench-6cd2f0a``
   The same at ``6cd2f0a`` (``RETURN_BATCHES`` = 1). Bench 16 of 16 items,
   0.811 distances a cycle, merge 35 cycles.

``place-6cd2f0a``
   ``make place top-place check equiv`` at ``6cd2f0a``. Equivalence proved,
   and the checks pass.

``ci-25ed18b``
   ``.ci/run`` with an empty ``HOME``, at ``25ed18b``. Every step passed in
   21 min 4 s: bench and mutants at both levels (27 of 30 each), slice placed
   and proved equal, early sign-off of both levels, floorplan and scan check.

``coverage-8addd99``
   ``signoff run signoff/LEVEL.toml --only coverage`` at both levels, on the
   tree of ``8addd99``. Lines and branches: slice 100% and 99.1%, top 99.8%
   and 98.9%, no exclusion.

``ci-7bfd9be``
   ``.ci/run`` with an empty ``HOME``, at ``7bfd9be``. Every step passed in
   23 min 41 s, on a machine busy with two other runs.

``signoff-slice-7bfd9be``
   ``signoff run signoff/search_slice.toml --record`` at ``7bfd9be``.
   SIGNOFF PASS, 27 checks passed.

``verify-cf15c05``
   ``make verify`` on the final netlists of ``cf15c05``. Every check passed:
   hit 8 cycles, merge 36, reset, BIST of all 22 SRAMs with and without
   faults, all 24 chains shift.

``signoff-mazurka-prefreeze``
   ``signoff run signoff/mazurka.toml`` on the routed top built from the RTL
   just before the freeze. SIGNOFF FAIL. Setup and hold passed at SS, TT and
   FF, and gatesim, structure, crossings, ir, drc, levels and record failed.

``signoff-mazurka-cf15c05``
   ``signoff run signoff/mazurka.toml --record`` at ``cf15c05``, still running
   when the commit with its figures was made. Structure, crossings, slack,
   equiv, rtl, lvs, routing, power and mutants passed. Gatesim (12 of 24) and
   ir (2.59% and 2.78% against 1.8%) failed, and drc, the remaining checks
   and the verdict were not known.

``gatesim-546dadf``
   ``signoff run signoff/mazurka.toml --only gatesim`` on the tree of
   ``546dadf``, with the final netlist of ``cf15c05``. All 24 gate-level runs
   passed, from random starts and all ones.

``ci-82d6fb3``
   ``.ci/run`` with an empty ``HOME``, at ``82d6fb3``. Every step passed in
   10 min 26 s, coverage included, with the levels side by side.

``ir-f695313``
   ``signoff run signoff/mazurka.toml --only ir`` on the top built at
   ``f695313``. Static drop 1.31% on VDD and 0.97% on VSS, against 1.8%.

``signoff-slice-f695313``
   ``signoff run signoff/search_slice.toml --record`` at ``f695313``.
   SIGNOFF PASS, 27 checks passed.

``signoff-mazurka-f695313``
   ``signoff run signoff/mazurka.toml --record`` at ``f695313``. SIGNOFF
   FAIL: 28 checks passed, and DRC failed on its markers of M4.S.2 inside
   ``u_slice2``.

``signoff-slice-bc1145a``
   ``signoff run signoff/search_slice.toml --record`` at ``bc1145a``.
   SIGNOFF PASS, 27 checks passed.

``verify-bc1145a``
   ``make verify`` on the final netlists of ``bc1145a``. Every check passed:
   hit 8 cycles, merge 36, reset, BIST of all 22 SRAMs with and without
   faults, all 24 chains shift.

``flat-bc1145a``
   ``make flat`` on the final layouts of ``bc1145a``. Every item passed, in
   both modes at SS and FF.

``check-df4af27``
   ``make final-check-search_slice final-check-mazurka`` on the final layouts
   of ``bc1145a``, with the check of ``df4af27``. Every check passed, SLVT
   1.9% of the slice's cells and 0.8% of the top's.

``handoff-bc1145a``
   ``make handoff`` on the final layouts of ``bc1145a``. GDS, LEF, Liberty at
   three corners, netlist, SPEF at three corners and both SDCs of each level
   in ``build/handoff``, 609 MB.

``signoff-mazurka-df4af27``
   ``signoff run signoff/mazurka.toml --record`` at ``df4af27``, on the layout
   of ``bc1145a``. SIGNOFF PASS, 29 checks passed, drop 1.32% and 1.19%.

``drop-df4af27``
   ``make drop`` on the reports of ``signoff-slice-bc1145a`` and
   ``signoff-mazurka-df4af27``. Every placement passed, at most 1.83% at 1.25
   times peak power (``u_slice3``, VDD), against 3%.

``ci-df4af27``
   ``.ci/run`` with an empty ``HOME``, at ``df4af27``. Every step passed in
   13 min 1 s, beside the whole sign-off of the top.

``make-signoff-fa7f34c``
   ``make signoff`` at ``fa7f34c``. Every step passed in 74 min: SIGNOFF PASS
   at both levels, then flat timing, the floorplan checks, the drop of each
   placement and the own checks. The layout stages were already built.

``layout-c1c4de5``
   ``make slice-route`` and ``make top-route`` at ``c1c4de5`` with 8 threads,
   the top with the slice's views held (``-o``). The slice took 4 minutes
   and the top 7.

``crosstalk-c1c4de5``
   The same layouts from the clock tree stage to the timing ECO, in a build
   folder of their own, with ``FLOW_NOISE_CURES=1``.

``census-c1c4de5``
   ``scripts/hold_census.tcl`` on the final layouts of ``bc1145a`` and
   ``c1c4de5``, both modes at SS and FF.

``signoff-slice-c1c4de5``
   ``signoff run signoff/search_slice.toml --record`` on the slice of
   ``c1c4de5``. SIGNOFF PASS, 28 checks, power over the whole workload.

``signoff-mazurka-de72515`` and ``signoff-slice-4ecc63d``
   Whole runs stopped after the gate-level run failed: the memory models did
   not find queue bank B of slice 1 under the flattened instance names, and
   ``BIST_FAIL`` read 00100000 where 00100020 was due.

``ci-3d37ce7``
   ``.ci/run`` with an empty home folder in a checkout of its own: every step
   passed in 15 minutes.

``signoff-slice-3d37ce7``
   ``signoff run signoff/search_slice.toml --record``: SIGNOFF PASS, 28
   checks, with power at the workload's busiest window (35.98 mW).

``checks-e246504``
   ``make flat final-check-search_slice final-check-mazurka verify`` on the
   layouts of ``c1c4de5``: every step passed. SLVT share 1.0% of the slice's
   34,372 cells and 0.5% of the top's 48,523.

``signoff-mazurka-e246504``
   ``signoff run signoff/mazurka.toml --record`` on the top of ``c1c4de5``:
   SIGNOFF PASS, 29 checks, 195.0 mW over the busiest window, drop 1.32% on
   VDD and 1.21% on VSS.

``drop-e246504``
   ``make drop`` on the reports of ``signoff-slice-3d37ce7`` and
   ``signoff-mazurka-e246504``: every placement within 3% at 1.25 times peak
   power, the worst 1.875% (``u_slice3``, VDD).

``handoff-e246504``
   ``make handoff handoff-check`` on the layouts of ``c1c4de5``: the views of
   both levels, and 12 of 12 hand-off SDCs equal to the committed constraints
   within 0.01 ps.

``release-1.0``
   ``scripts/release.sh 8`` at ``9b5461b`` in a clean checkout with an empty
   build folder: ``make signoff`` passed every step in 129 minutes, with
   SIGNOFF PASS at both levels (slice first, figures as the slice over the
   top in the table), the slice's release bars passed, the slice's second
   DRC draw passed, and the hand-off views and their SDC check passed. The
   top's release bars and second DRC draw were stopped in their DRC, and the
   release bars ran again alone with every core: SIGNOFF PASS, 30 checks, in
   3,560 s (record Release 1.0).

``rebuild-acdd274``
   ``make slice-route top-route`` in an empty build folder at ``acdd274``,
   at the start of the release 1.1 work: the netlists, LEF, Liberty and SPEF
   of both levels had the SHA-256 of release 1.0's record, and
   ``runs/release-1.0.sha256`` took the netlists' and DEFs' hashes from it.

``eco-bdbad88``
   ``make eco-route`` on that rebuild: 750 cells copied, 639 swept, no start
   cell moved, 0 router violations, 64 s for the ECO stage (record
   Counter-clear ECO).

``signoff-eco-0546b4a``
   ``signoff run signoff/mazurka_counter_clear.toml`` in parts on the layout of
   ``eco-bdbad88``: every check but DRC with ``--record`` (PASS, 48 minutes),
   bench, coverage and gate-level simulation (PASS), mutants (28 of 30, 18 of
   20) and the nine faults (all caught).

``release-1.1``
   ``scripts/release.sh 8 3`` at ``6a6de6a`` in a clean checkout with an empty
   build folder, its later steps rearranged by hand: ``make signoff`` passed
   every step in 9,205 s, with SIGNOFF PASS for the slice and for the ECO's
   top (slice first, figures as the slice over the top in the table), the
   slice's release bars passed, the third DRC draw of the top passed, and the
   hand-off views and their SDC check passed. The top's release bars were
   stopped before a verdict (record Release 1.1).

``recovery-1.2``
   ``make r12`` at commits ``758dc7d`` to ``84afd0e`` and in scratch copies
   of them with one setting changed: 7 layouts of the slice and 7 of the top,
   with release 1.2's settings and the variants that record Area, power and
   hold recovery for release 1.2 compares, and sign-off's power check on
   slices c and g and on top g. The table gives slice g and top g, and the
   layouts at commit ``e4cfd4b``'s settings, where the slice takes its width
   from its starting utilization: slice h with top h and top i. Slice h and
   top i are release 1.2's settings.

``release-1.1-bars``
   ``make slice-route top-route release-1.0-files eco-route`` in a clean
   checkout of ``2518ea8`` beside the locked specification, with an empty
   build folder (the ECO's DEF and netlist with run ``release-1.1``'s
   SHA-256), then ``signoff run signoff/mazurka_counter_clear.toml --release
   -j 11``. The first run failed ``levels``, as no sign-off of the slice had
   run in that checkout, and a second was stopped by the kernel for memory.
   After ``signoff run signoff/search_slice.toml`` (PASS) the third, alone,
   gave SIGNOFF PASS with 32 checks in 4,939 s (record Release 1.1).

``release-1.2``
   ``scripts/release.sh 8 12`` at commit ``8a1034f`` in a clean checkout
   beside the locked specification, with an empty build folder: ``make
   signoff`` with both sign-off runs as release runs, SIGNOFF PASS at both
   levels, every step passing but the census's listed slice hold target.
   The DRC draw was not run. A first try at ``aabf32e`` failed the slice's
   ``record`` check and was stopped (record Release 1.2).

``release-1.2-draw``
   On a new machine, in a clean checkout of ``8a1034f`` beside the locked
   specification with an empty build folder: ``make release-1.1`` (six files
   equal to their recorded SHA-256), ``make r12`` of both levels and ``make
   abstract-1.2`` (netlists, DEFs and LEF with run ``release-1.2``'s
   SHA-256), then, alone, ``signoff run signoff/mazurka_1.2.toml --only drc
   --seed 12 -j 15`` (PASS, 286 windows, 0 markers, 900 s) and the same
   without a seed (PASS, 930 s), to compare the two draws: 422 distinct
   windows (record Release 1.2, section The DRC draw, on a new machine).

``timing-900-r12``
   ``make release-1.2`` (five files equal to ``runs/release-1.2.sha256``),
   then ``make classes CLASSES_ROOT=build/r12``: release 1.2's layouts timed
   at 1111 ps with the grade's constraints, by class of path, and each slice
   pin's share of the cycle seen flat. The slice was also timed by hand with
   release 1.2's 800 ps budgets (record Timing of release 1.2 at 900 MHz).

``implement-1.3 slice a``, ``implement-1.3 top a`` to ``f``
   ``make r13`` with the settings of each run: the slice once, the top six
   times with its hold repair changed (record Implementation of release
   1.3). Top f is kept.

``signoff-slice-900``
   ``signoff run signoff/search_slice_900.toml -j 6`` on slice a: SIGNOFF
   PASS, 28 checks, then the same with ``--record``, which wrote the slice's
   rows of ``signoff.csv``.

``signoff-mazurka-900``
   ``signoff run signoff/mazurka_900.toml -j 8`` on top f, then ``--record
   --only bench,size,exceptions,slack,power,ir,routing`` and ``--record
   --only placement,constrained``, which wrote the top's rows of
   ``signoff.csv`` (record Implementation of release 1.3, section Kept
   layouts).

``timing-900-r13``
   ``make classes CLASSES_ROOT=build/r13`` on slice a and top f.

``reference-1.2``
   ``scripts/build_at.sh 7aa39da build/reference release-1.2 THREADS=8``
   (``make reference``): release 1.2's layouts rebuilt at commit ``7aa39da``,
   all five files equal to ``runs/release-1.2.sha256``. Its top is the start
   of release 1.4's ``[frozen]`` table.

``r14-no-settings``
   ``make r14 R14_GOALS=slice-route THREADS=8``, whose inner make took an
   empty ``FLOW_SETTINGS`` from the outer one's environment and so read no
   release settings: the clock root was padded to 250 ps, as in release 1.0.
   ``flow/config.mk`` then set ``FLOW_SETTINGS`` with ``=``, and the slice was
   built again (record Release 1.4, section The layout).

``implement-1.4``
   ``make r14 THREADS=8``, the slice and then the top, with release 1.2's
   settings. The top's LEF equals release 1.2's. Flat timing, the floorplan
   checks, ``make verify`` on release 1.4's sources and netlists, the counter
   clear's directed bench and the hold census passed on these layouts, which
   run ``release-1.4`` rebuilt with the same DEFs and netlists.

``signoff-slice-1.4``
   ``signoff run signoff/search_slice_1.4.toml --record -j 6`` on slice
   ``implement-1.4``: SIGNOFF PASS, 28 checks, and the slice's rows of
   ``signoff.csv``. The bench had twelve runs, without the fairness check.

``signoff-mazurka-1.4``
   ``signoff run signoff/mazurka_1.4.toml --record -j 10`` on top
   ``implement-1.4``. ``design`` failed (13 bench runs, at most 12, with the
   fairness run as a run of its own), every other check that ended passed,
   and the kernel stopped the run for memory in ``faults``, whose patches
   that had ended were all caught. Before it, ``--record --only
   bench,size,exceptions,slack,routing,placement,constrained,frozen`` passed
   and wrote the top's rows, and after it ``--record --only power,ir``
   passed and wrote the top's power. ``make drop`` on these runs: worst
   1.629% (``u_slice0``, VDD) at 1.25 times peak power.

``scan-en-1.2``, ``scan-en-1.4``
   ``scripts/scan_enable_paths.tcl`` at FF in shift mode on release 1.2's
   top with the old and the new shift constraints, and ``make
   r14-scan-enable`` on release 1.4's (record Release 1.4, section Shift hold
   from ``scan_en`` to ``csr_clk``).

``release-1.4``
   ``scripts/release.sh 8 14`` on commit ``47c9a26`` in a clean clone (record
   Release 1.4): release 1.2 rebuilt at its commit, both levels laid out with
   the files of ``runs/release-1.4.sha256``, the slice's release run SIGNOFF
   PASS (29 checks), the top's SIGNOFF PASS (32 checks), the hand-off and its
   check and every later step passed but ``census`` (the slice's hold cells).

``implement-1.5``
   ``make r15 THREADS=8``, the slice and then the top, with release 1.2's
   settings. The top's LEF equals release 1.4's. Flat timing, the floorplan
   checks, ``make verify`` on release 1.5's sources and netlists and the hold
   census ran on these layouts, which run ``release-1.5`` rebuilt with the
   same DEFs and netlists (``runs/release-1.5.sha256``).

``signoff-slice-1.5``
   ``signoff run signoff/search_slice_1.5.toml --record -j 7`` on slice
   ``implement-1.5``: SIGNOFF PASS, 28 checks, and the slice's rows of
   ``signoff.csv``. Its bench was release 1.4's, without the batch and clear
   phases, whose workload run gives the same figures.

``workload-seeds-1.5``
   ``scripts/workload_seeds.sh`` with 60 seeds on the benches that sign-off
   built for runs ``release-1.4`` and ``signoff-slice-1.5``, and the same
   workload run on benches built alike with only the packer's or only the
   filter's change (record Release 1.5, section Workload).

``release-1.5-stopped``
   ``scripts/release.sh 8 "" mazurka`` on commit ``e56411a``, stopped after
   45 minutes, in the slice's sign-off, when a direct run of the fairness
   run with the packer's fault planted found that the bench passed under
   the batch phase's seed 8. The seed became 1 at commit ``f297ed9``.

``release-1.5``
   ``scripts/release.sh 8 "" mazurka`` on commit ``f297ed9`` in a clean clone
   (record Release 1.5): release 1.4 rebuilt with its recorded SHA-256, both
   levels laid out with the files of ``runs/release-1.5.sha256``, the slice's
   release run SIGNOFF PASS (29 checks, record 19 of 19), the top's release
   run refused (``--release`` with ``--record``), and flat timing, the
   floorplan checks, ``make verify``, the counter clear's bench, the hold
   census and the hand-off passed. ``drop`` and ``census`` failed for want of
   the top's report. Then ``signoff run signoff/mazurka_1.5.toml --record -j
   8`` on the same build passed 30 checks and was stopped by the kernel for
   memory in ``faults``, and ``--only faults -j 3`` ran alone: PASS, 11 of
   11 faults caught, among them the packer's, in 1,876 s.

``signoff-slice-1.5b``
   ``signoff run signoff/search_slice_1.5.toml -j 7`` on commit ``a2b0f8d``,
   in a clean clone on a new machine, whose ``make release-1.4`` and ``make
   r15`` at THREADS=8 gave the files of ``runs/release-1.4.sha256`` and
   ``runs/release-1.5.sha256``: SIGNOFF PASS, 29 checks, record 19 of 19. Not
   a release run; the slice's release run is ``release-1.5``. The top's
   ``levels`` check read this report.

``signoff-top-1.5``
   ``signoff run signoff/mazurka_1.5.toml --record --only
   size,placement,frozen,slack,bench,routing,exceptions,constrained,power -j
   8`` on the same build: 8 checks passed, 17 figures written, and ``power``
   failed, because it ran before run ``signoff-slice-1.5b`` had written the
   slice's report. ``--record --only power -j 8`` then passed and wrote the
   power. The top's rows of ``signoff.csv`` (commit ``402aaf1``).

``release-1.5-top``
   ``signoff run signoff/mazurka_1.5.toml --release -j 6`` on commit
   ``402aaf1``, in the same clone, brought up to that commit, and build:
   SIGNOFF PASS, 32 checks, ``lock``, ``record`` (20 of 20) and ``faults``
   (11 of 11) among them, in 70 minutes, alone on the machine. Then ``make
   drop`` passed and ``make census`` failed on the listed hold targets alone
   (record Release 1.5, section Release run of the top).

``drc-top-1.5-seed15``
   ``signoff run signoff/mazurka_1.5.toml --only drc --seed 15 -j 8`` on the
   build of run ``release-1.5-top``: PASS, 0 markers judged in 286 of the
   1,428 windows.

``hold-top-1.5``
   OpenSTA at FF in mode ``func`` on the top's final DEF and SPEF of releases
   1.4 and 1.5, and again with every hold cell removed and wires estimated
   from placement, with a walk of the top's clock tree (record Release 1.5,
   section The layout). It found 892 of the 988 padded register to register
   ends in ``u_router``, which the new tree splits between the two branches
   below its root. The tree stage was not run again.
