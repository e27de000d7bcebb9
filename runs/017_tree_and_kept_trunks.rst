Run 017: kept trunk wires, and two more attempts at the trunk rule
===================================================================

Run 017 builds the RTL of ``1873086`` with ``make layout`` from an empty build folder at 12 threads. Its tree and route stages are those of run 016 (flow of ``1738ba8``), and it adds the fix for the trunk wires that run 016's antenna stage lost (``8918d83``). Stages after the route ran with the scripts of ``260c54c``. Beside it, two probes tried further causes of the trunk report's exceptions, at 3 to 4 threads in build folders of their own.

First start: a tree with fewer delay cells
------------------------------------------

Run 016's tree stage delays 2,712 of its 3,024 branches with delay cells, and each delay cell adds a trunk net and a pair of stacked vias at its input and output, where most of the trunk route's markers sit. A probe on run 016's tree gave the cause. Before balancing, the branch latencies run from 3.090 ns to 3.856 ns (median 3.268 ns, 99th percentile 3.643 ns). The 40 latest branches hang on nine last-level inverters, and six of those drive one leaf buffer near a die edge, 330 to 780 um from the inverter, for example ``dec_clk_trunk_9_182``::

    dec_clk_trunk_9_182 at (368,1731) box 473 x 609: clkbuf_16(95,2182) clkbuf_16(425,1758) clkbuf_16(395,1731) ...

The long wire slows every branch on that inverter, and the balance then delays nearly all others to within 0.30 ns of them. Counted on the same latencies, with the latest branch at the 99th percentile only 542 branches would have needed a delay.

``8918d83`` therefore moved each leaf buffer more than 100 um from its last-level inverter toward it, so that the buffer drives the long wire on its own leaf net, balanced to the skew goal alone, and made up the mean insertion delay at the pin's buffer. On run 016's placement the tree stage then had 1,619 delay cells, a spread of 0.443 ns and a mean of 3.408 ns. The route stage's global route with the trunk rule then dropped the rule from two nets in the register file to clear its last overflow, and the stage stopped on it, as it must::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: dec_clk_pad_1_2679_1_net
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: dec_clk_trunk_9_129_net
    Error: route.tcl, 45 the global route dropped the trunk rule from a net (GRT-0273)

Three global-route probes on the same database also dropped it: met3 and met4 adjustments of 0.05 (two nets) and 0 (one net), and 100 congestion iterations (two nets, among them the level-6 net ``dec_clk_trunk_6_14_net``). The router drops the rule only when overflow is left after its iterations. The overflow lay in the register file, where 105 buffers had been moved and their inverters re-centred. Which of the changes tipped it was not isolated. ``1738ba8`` restored run 016's tree, and the run started again from the tree stage.

Trunk attempt 2: the tree with fewer delay cells, buffers moved beyond 250 um only
------------------------------------------------------------------------------------

The same tree with only the 30 buffers more than 250 um from their inverter moved was taken through the route stage in a probe (3 threads). Its global route kept the rule on every net, and the repair ended at +0.032 ns with no slew miss. Against run 016's tree:

================================  ===================  ===================
tree                              run 016 and 017      attempt 2
================================  ===================  ===================
delay cells                       2,723                2,047
trunk nets                        3,756                3,080
spread at the tree stage          0.459 ns             0.443 ns
trunk route, first pass           10,639 markers       10,441 markers
trunk route, last pass            1,022 markers        1,054 markers
trunk nets named by a marker      720                  844
================================  ===================  ===================

A quarter fewer delay cells left the markers where they were: 822 of the 1,054 lie between a tree net and a delay-cell net, as before. The markers come from delay cells placed side by side ahead of neighbouring leaf drivers, each with a stacked via at its input on the tree net and one at its output, and the moved tree keeps those clusters. The attempt gains nothing for the rule and was not taken into the flow.

Trunk attempt 3: short trunk nets left to the detailed route
-------------------------------------------------------------

A trunk net whose two pins lie at most 3 um apart lies wholly within the specification's pin-access reach of 5 um, so met1 or li1 between its pins is pin access, and it needs no stacked via. 951 of the 3,756 trunk nets are such nets. A probe took run 017's route-stage database, removed every trunk wire, and routed the trunk nets alone on met3 and met4 as the flow does, but without those 951 (4 threads, 10 passes):

================================  ===================  ===================
trunk route                       run 017              attempt 3
================================  ===================  ===================
first pass                        10,639 markers       8,536 markers
last pass                         1,022 markers        572 markers
tree net and delay-cell net       783                  428
with the power grid               92                   60
trunk nets named by a marker      720                  418
trunk nets fixed                  3,036                2,387
================================  ===================  ===================

The short nets then go to the detailed route of every other net. The result of that route on the trunk report is in the section below.

The probe then fixed the wires of the 2,387 trunk nets without a marker and ran the detailed route of every other net with the flow's guides (4 threads, 10 passes, about 2 hours): 53,218 markers after the first pass and 7 after the last (run 017: 58,017 and 9). Its trunk report::

    3756 trunk nets, 3029 leaf nets, 1285 exceptions

===============================  ===================  ===================
after the first detailed route   run 017              attempt 3
===============================  ===================  ===================
exception lines                  1,930                1,285
trunk nets with an exception     304                  221
of them released for a marker    304                  221
short trunk nets with one        n/a                  0 of 951
===============================  ===================  ===================

None of the 951 short nets has an exception: the router reaches them within the pin-access reach. Every exception is again on a net that the trunk route left with a marker. Attempt 3 takes a quarter off the nets with an exception and a third off the lines, but does not clear the report, because the tree nets into clustered delay cells still meet each other's stacked vias. It has not been taken through the antenna stage, the ECO or sign-off, and it is not in the flow yet.

Run 017
-------

Synthesis, placement, the tree stage, the route stage and the first detailed route repeated run 016 exactly: 53,065 cells, +0.190 ns setup and +0.093 ns hold at ff after the tree stage with a mean latency of 3.537 ns, +0.037 ns and 5 slew misses after the route stage's repair, 1,022 markers after the trunk route, 58,017 markers after the first pass of the detailed route and 9 after its last, and on its database::

    3756 trunk nets, 3029 leaf nets, 1930 exceptions

The antenna stage took the nets over the ratio from 284 to 12 and then to 1, as in run 016. Its second round put three fixed trunk wires back after the repair, and no trunk net was left without a wire::

    fixed trunk wires restored after the repair: 0
    fixed trunk wires released after a change to their pins: 0
    routed trunk wires removed before the detailed route: 715
    antenna round 1: nets over the ratio 284 before, 12 after
    fixed trunk wires restored after the repair: 3
    fixed trunk wires released after a change to their pins: 0
    routed trunk wires removed before the detailed route: 727
    antenna round 2: nets over the ratio 12 before, 1 after

Every clock net is in one piece after the stage, and the trunk report on its database (read, not judged) reads ``3756 trunk nets, 3029 leaf nets, 1390 exceptions``, on 310 nets (237 tree nets, 73 delay-cell nets). Extracted, the stage ends at -0.133 ns setup (TNS -1.601 ns) at the aged corner, +0.066 ns hold at ff, and 49 pins over the slew limit, worst 1.07 ns (``_56775_/A0``).

ECO, first pass
---------------

From ``7_eco.txt``::

    before | ss_100C_1v60_aged setup -0.133 hold 0.442 | ff_n40C_1v95 setup 2.113 hold 0.066
    clock gates split: 4
    dec_clk skew trim: latest sink 3.825 ns, 1 leaf drivers delayed
    port buffers added: 63
    cells added: 157, nets rerouted: 437
    fixed trunk wires restored after the repair: 9
    antenna round 1: nets over the ratio 11 before, 1 after
    fixed trunk wires restored after the repair: 2
    antenna round 2: nets over the ratio 1 before, 0 after
    after | ss_100C_1v60_aged setup -0.034 hold 0.512 | ff_n40C_1v95 setup 2.111 hold 0.100

Each of the ECO's routes ended at 0 markers, and no trunk net was left without a wire. The pass repairs new and changed nets on estimates, and once routed they left one setup endpoint short and four pins at the slew limit. The log carries about a thousand ``ODB-0062 This wire has no net`` warnings in this and the antenna stage: they come from the saved copies of the fixed trunk wires, which belong to no net until they are put back or destroyed.

Sign-off of the first pass
--------------------------

``signoff run signoff/ldpc_decoder.toml --record -j 8`` on the final database of the first pass gave::

    SIGNOFF FAIL ldpc_decoder (not signed off): 24 passed; failed: routing, antenna, drc, slack; open: electrical

- slack: setup at the aged corner -0.037 ns on one of 25,342 endpoints, ``u_lanes.group[0].lane[0].u_lane.wb_subrow[1]_reg/Q`` to ``u_lanes.changed_lanes[5]_reg/D``; hold +0.099 ns.
- electrical: 4 pins over the slew limit, worst ``place18059/A`` at 1.001 ns (run 015: 130 pins, worst 1.787 ns).
- antenna: no net over the ratio. The check failed only on its pending row, which is now removed (run 015: 3 nets).
- routing and drc: 40 met3 spacing violations by the routing check and 41 of rule m3.2 (0.3 um) in the GDS, at the same places. Every one is between a trunk net, nearly always a delay-cell net, and a signal net, and the router's own count was 0. The trunk wires are fixed, and the router takes a fixed wire's segments from the database without the wire's non-default rule, so it sees them at the layer's minimum width and lays signal wires at minimum spacing from that narrower shape (source reading of the router's database reader; not yet confirmed on a marker). Run 015, whose trunk wires were always laid again in each route, had none.

The project's own checks on that database passed except the trunk report: floorplan 8 of 8; dec_clk mean insertion 3.495 ns (offset -0.005 ns), skew 0.538 ns aged, 0.295 ns tt, 0.201 ns ff; the scan shift through all 40 chains (11,054 flip-flops); wire stubs; four-state; peer-reset paths; the hand-off abstract. The trunk report reads ``3757 trunk nets, 3033 leaf nets, 1396 exceptions``, on 313 nets (238 tree nets, 75 delay-cell nets), against 3,249 on 1,172 nets in run 015.

ECO, second pass
----------------

The ECO now runs twice, the second time on the first pass's routed database and its own extraction (``flow/backend.mk``, stage ``7_1_eco``). Run 017's second pass ran at 8 threads while the first sign-off ran::

    before | ss_100C_1v60_aged setup -0.034 hold 0.512 | ff_n40C_1v95 setup 2.111 hold 0.100
    clock gates split: 0
    dec_clk skew trim: latest sink 3.823 ns, 0 leaf drivers delayed
    port buffers added: 0
    cells added: 14, nets rerouted: 39
    after | ss_100C_1v60_aged setup 0.048 hold 0.509 | ff_n40C_1v95 setup 2.111 hold 0.100

The setup miss closed by two upsized cells, and the route ended at 0 markers. But the pass's own slew repair added ``load_slew23940``, whose routed output net reaches 1.34 ns at four pins (``place20664/A``, ``place20665/A`` and a scan input), so the second pass traded four pins at 1.001 ns for four at 1.34 ns. The repair times a new net on its pin loads only, as the first pass's comment on EST-0027 says, and so misses a long new wire.

Sign-off of the second pass
---------------------------

The finishing stage, ``signoff run signoff/ldpc_decoder.toml --record -j 11`` and ``make own-checks FLOW_THREADS=2`` then ran on the second pass's final database. ``runs/signoff.csv`` holds this run's figures::

    figures: ... setup_slack_ns=0.050399 hold_slack_ns=0.097645 ... power_mw=186.17 cell_area_um2=7.497e+05 ...
    SIGNOFF FAIL ldpc_decoder (not signed off): 25 passed; failed: routing, antenna, drc; open: electrical

- slack passes, 42 of 42 items: setup +0.050 ns, hold +0.098 ns.
- antenna: no net over the ratio. It failed on the stale pending row, which this run had read before the row was removed.
- electrical: the four pins at 1.34 ns above.
- routing: 42 met3 spacing violations, and drc: 44 of rule m3.2, the first pass's places and a few more, all between trunk wires and signal nets.
- Every other check passes: lock, design, size, structure, equiv, bench, crossings, coverage, placement, grid, parasitics, corners, gatesim, power (186.2 mW), macros, rtl, constrained, clocks, exceptions, sdc, IR, mutants, LVS and goals.

Own checks: every one passes except the trunk report. Floorplan 8 of 8, scan shift through all 40 chains, wire stubs, four-state, peer-reset paths and the hand-off abstract pass. The clock tree at each corner:

=================  ================  =========
corner             dec_clk mean      skew
=================  ================  =========
ss_100C_1v60_aged  3.492 ns (-0.008) 0.546 ns
tt_025C_1v80       1.848 ns          0.299 ns
ff_n40C_1v95       1.274 ns          0.203 ns
=================  ================  =========

The trunk report reads ``3757 trunk nets, 3033 leaf nets, 1416 exceptions``, on 315 nets (240 tree nets, 75 delay-cell nets). The worst setup and hold paths of the final database are in ``runs/017_paths.txt``, and ``runs/layout.png`` is its picture. ``make handoff RUN=017`` built the hand-off from it, and ``make integration-tables`` wrote ``doc/integration_tables.rst``.

Before and after
----------------

==============================  ==============================  ==============================
figure                          run 015                         run 017
==============================  ==============================  ==============================
setup, aged corner              +0.028 ns                       +0.050 ns
hold, ff                        +0.098 ns                       +0.098 ns
slew over 1.0 ns                130 pins on 4 nets, 1.787 ns    4 pins on 1 net, 1.34 ns
antenna                         3 nets                          none
trunk report                    3,249 on 1,172 nets             1,416 on 315 nets
met3 spacing in the GDS         0                               44
dec_clk skew, aged              0.490 ns                        0.546 ns
cell area                       731,810 um2                     749,703 um2
power                           183.2 mW                        186.2 mW
==============================  ==============================  ==============================

Not done or not checked
-----------------------

- The met3 spacing violations are new with the fixed trunk wires. Their cause is read from the router's source and not yet confirmed on a marker. The fix to try next is to give the router the wire's real width: route the trunk nets again in each session from their guides, as run 015 did, but on met3 and met4 only, or write the fixed wires so that the reader takes their width.
- The second ECO pass's new buffer: the slew repair of the ECO does not see the wire of a net it makes. The ECO's routed-wire repair after the route, or a third pass, was not tried.
- The ECO's second pass, the finishing stage and the second sign-off ran after ``260c54c``, with the scripts that the next commit holds. The first pass ran before the ECO script named its reports after its database, which changes no command of the pass, so the stage's content stamp was set to the new script by hand rather than the pass run again.
- ``make own-faults`` on the final database first failed: the wire-stub check passed its damaged copy, because the damage put its one-point met3 path 2 um east of the ``dec_clk`` net's first pin, where the trunk now has met3 wire, so the copy was not damaged at all. ``tests/wire_stubs/damage.py`` now puts the path at the nearest spot that no met3 shape of the net covers, and every fault test then passed: each own check fails on its damaged input.
