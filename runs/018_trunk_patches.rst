Run 018: fixed trunk wires at their real width, short trunk nets in the detailed route
=======================================================================================

Run 018 is the closing run: ``make signoff SIGNOFF_ARGS="--record -j 12"`` from an empty build folder on ``eef662c``, at 12 threads, with the RTL of ``1873086``. Synthesis, floorplan, placement and the tree stage ran first on ``7f2bcba``, whose scripts for those stages are the same, and every later stage ran on ``eef662c``. It carries three changes against run 017, each from a cause found on run 017's databases.

Met3 spacing at the fixed trunk wires
-------------------------------------

Run 017's sign-off found 42 met3 spacing violations in its routing check and 44 of rule m3.2 in the GDS, each between a fixed trunk wire and a signal wire, while the router counted none. On run 017's final database, at the routing check's marker at (1353.78, 1247.045) um::

    dec_clk_pad_1_1630_1_net  met3  1350.720 1247.160 1356.840 1247.760   (0.60 um wide, trunk rule)
    net18596                  met3  1352.480 1246.630 1355.080 1246.930   (0.30 um wide)

The two wires are 0.23 um apart. The router's database reader passes over a path's rule code and gives every segment the layer's default width, so it read the trunk wire as 0.30 um wide on the same centre line, 0.38 um from the signal wire, which is legal. The router keeps a fixed wire as it reads it, and so it laid signal wires at minimum spacing from a wire half as wide as the real one. Run 015, which laid its trunk wires again in each route with the rule in force, had none of these. A short script that lists met3 and met4 wires of other nets closer than 0.3 um to a double-width trunk segment found 25 spots on 24 net pairs on run 017's first detailed route and 32 on its final database, at the routing check's places. It was used as a probe and is not part of the flow.

The reader does take a wire's patch rectangles at their own size. ``flow/trunk_wires.py`` now adds to each fixed trunk wire one patch rectangle for each double-width segment, exactly covering it, so the router sees the real metal, and ``make finish`` strips the patches again before extraction and the GDS (``trunk_wires.py STRIP``). On run 017's fixed-trunk database the stripped wires equal the originals code for code on all 68,006 nets, the trunk report and the opens check gave the same result with and without the patches, and on its final database the antenna check found no net over the ratio with them, as without.

Short trunk nets
----------------

Trunk attempt 3 of run 017 (``runs/017_tree_and_kept_trunks.rst``) is now in the flow: a trunk net whose two pins lie at most 3 um apart lies wholly within the pin-access reach, and it leaves the trunk-only route for the detailed route of every other net (``flow/route.tcl``).

New nets of the ECO
-------------------

The ECO repairs a net that it makes on its pin loads only (EST-0027), since such a net has no parasitics until it is routed. Run 017's second pass drove 709 um of new wire from a ``clkbuf_2`` at 1.34 ns. A new net can be as long as the 600 um cut, and only a ``buf_4`` or larger holds that under 1.0 ns at the aged corner, so ``buf_2`` and ``clkbuf_2`` now join ``buf_1`` and ``clkbuf_1`` outside the stage's repairs.

Run 018
-------

Synthesis, placement and the tree stage repeated run 017 exactly (53,065 cells, a mean latency of 3.537 ns after the tree). The route stage's repair again ended at +0.037 ns with 5 slew misses. Then::

    trunk nets left to the detailed route for pins within the access reach: 951
    trunk nets with FIXED wire: 2387, left as they were for their markers: 418
    patches of double-width segments on fixed wires: 26818

The trunk route ended at 572 markers, as in attempt 3's probe. The first detailed route took 54,044 markers after its first pass to 23 after its last (the probe without patches: 53,218 and 7; run 017: 58,017 and 9), all on met1 and met2 and left to the antenna stage's routes. The first pass differs from the probe's, which shows that the router read the patches. The trunk report on its database (read, not judged) reads ``3756 trunk nets, 3029 leaf nets, 1269 exceptions``, on 222 nets.

The antenna stage took the nets over the ratio from 280 to 12 and then to 0, and put one fixed trunk wire back after the second repair. It ends at -0.115 ns setup (TNS -0.526 ns) at the aged corner, +0.069 ns hold at ff and 55 pins over the slew limit, worst 1.10 ns (run 017: -0.133 ns, TNS -1.601 ns, 49 pins).

From ``7_eco.txt`` and ``7_1_eco.txt``::

    before | ss_100C_1v60_aged setup -0.115 hold 0.444 | ff_n40C_1v95 setup 2.113 hold 0.069
    clock gates split: 2
    port buffers added: 63
    routed-wire repair: 2 nets buffered at the driver
    cells added: 155, nets rerouted: 412
    antenna round 1: nets over the ratio 10 before, 0 after
    after | ss_100C_1v60_aged setup -0.035 hold 0.515 | ff_n40C_1v95 setup 2.112 hold 0.094

    before | ss_100C_1v60_aged setup -0.035 hold 0.515 | ff_n40C_1v95 setup 2.112 hold 0.094
    cells added: 13, nets rerouted: 37
    antenna round 1: nets over the ratio 1 before, 0 after
    after | ss_100C_1v60_aged setup 0.053 hold 0.518 | ff_n40C_1v95 setup 2.112 hold 0.101

Every route of both passes ended at 0 markers, and no trunk net was left without a wire. After either pass no pin is over the slew or load limit on the flow's extraction (run 017's second pass: 4 pins at 1.34 ns). The probe script for met3 and met4 spacing at the trunk wires found no spot on the first detailed route, on the antenna stage's database or on the final database.

Sign-off
--------

``make signoff`` then ran ``signoff run signoff/ldpc_decoder.toml --record -j 12`` and the own checks on the final database::

    FAIL  electrical   19 of 20 items passed
            fail pending/*: nothing fails under the pending row ldpc_decoder:electrical: remove the row
    FAIL  routing      6 of 7 items passed
            fail pending/*: nothing fails under the pending row ldpc_decoder:routing: remove the row
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row ldpc_decoder:drc: remove the row
    figures: ... power_mw=185.99 ... setup_slack_ns=0.050852 hold_slack_ns=0.09734 ...
    SIGNOFF FAIL ldpc_decoder (not signed off): 26 passed; failed: routing, drc, electrical

Routing, DRC and electrical found nothing, and failed only because their rows of run 017 were still in ``signoff/pending``. The rows were removed, and ``make signoff`` ran again on the same build folder, where no stage had to run again. Its result is in the section below.

Own checks: every one passes except the trunk report. Floorplan 8 of 8, the scan shift through all 40 chains, wire stubs, four-state, peer-reset paths and the hand-off abstract pass. The clock tree at each corner:

=================  ================  =========
corner             dec_clk mean      skew
=================  ================  =========
ss_100C_1v60_aged  3.470 ns (-0.030) 0.547 ns
tt_025C_1v80       1.835 ns          0.271 ns
ff_n40C_1v95       1.266 ns          0.187 ns
=================  ================  =========

The trunk report reads ``3756 trunk nets, 3031 leaf nets, 938 exceptions``, on 226 nets (156 tree nets, 70 delay-cell nets). None of the 951 short nets has an exception. Every exception is again on a net that the trunk route left with a marker. The worst setup and hold paths of the final database are in ``runs/018_paths.txt``, and ``runs/layout.png`` is its picture. ``make handoff RUN=018`` built the hand-off from it.

Sign-off with the rows removed
------------------------------

``make signoff SIGNOFF_ARGS="--record -j 12"`` on ``7255954``, whose flow scripts are those of ``eef662c``, in the same build folder. No stage ran again, and ``runs/signoff.csv`` holds this run's figures::

    figures: bench_codeword_cycles=2478 synth_cells=53065 ... cell_area_um2=7.4937e+05 wire_length_um=4.6706e+06 power_mw=185.99 period_ns=12.82 setup_slack_ns=0.050852 hold_slack_ns=0.09734 ...
    SIGNOFF PASS ldpc_decoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    FAIL: clock trunk rule broken, see build/flow/reports/clock_trunks.txt
    own checks failed: check-clock-trunks

The sign-off command passes every check: setup +0.051 ns at the aged corner and hold +0.097 ns, no pin over the slew, load or fanout limit at any corner (worst data slew 0.814 ns at an SRAM address pin, aged), no net over the antenna ratio, routing, DRC of the GDS and LVS clean, static IR drop 0.047% (0.84 mV) on each rail, power 186.0 mW. Its routing check notes that nets with a non-default rule were held to the LEF's spacing, not to that rule's, so the double spacing of the trunk wires is checked by no check. The project's own trunk report still fails, and the specification's exit criteria ask for a clean one, so the block is not signed off.

Before and after
----------------

==============================  ==============================  ==============================
figure                          run 017                         run 018
==============================  ==============================  ==============================
sign-off verdict                FAIL, 25 passed                 PASS, 29 passed
setup, aged corner              +0.050 ns                       +0.051 ns
hold, ff                        +0.098 ns                       +0.097 ns
slew over 1.0 ns                4 pins on 1 net, 1.34 ns        none
met3 spacing in the GDS         44                              0
antenna                         none                            none
trunk report                    1,416 on 315 nets               938 on 226 nets
dec_clk mean and skew, aged     3.492 ns, 0.546 ns              3.470 ns, 0.547 ns
cell area                       749,703 um2                     749,374 um2
power                           186.2 mW                        186.0 mW
==============================  ==============================  ==============================

Not done or not checked
-----------------------

- The trunk rule stays a listed miss after three attempts, with this run's 938 exceptions on 226 nets as its best figure. Every exception sits on a trunk net that the trunk-only route left with a marker, nearly all between a tree net and a delay-cell net at clustered stacked vias. Routing those nets in a second trunk-only pass, or spreading the delay cells, was not tried.
- The router keeps minimum spacing to the patched trunk wires. Whether it also keeps the trunk rule's double spacing from a signal wire to a fixed trunk wire was not measured, and sign-off does not check it.
- The early stages (synthesis to the tree) ran on ``7f2bcba``, the rest on ``eef662c``. Those stages' inputs are the same in both, as their content stamps show, since none ran again.
- The ECO's repair still times a new net on its pin loads. With the drive-1 and drive-2 buffers kept out, no new net missed a limit in this run, but a new net longer than the 600 um cut is not excluded by construction.
- The ODB-0062 warnings of the saved trunk wire copies remain in the antenna and ECO logs.
- `make own-faults FLOW_THREADS=3` on run 018's final database passed: each own check failed on its damaged input.

Trunk attempt 4 (probe): padded tree cells
------------------------------------------

Every remaining exception sits on a trunk net that the trunk-only route left with a marker, and nearly all those markers lie between the stacked vias of tree cells placed side by side. A probe therefore gave every tree cell master (the clock buffers, clock inverters and delay cells, 10 masters) two free sites on either side before the tree stage's last legalization (``set_placement_padding`` in a copy of ``flow/cts.tcl``), and ran run 018's flow from that stage to the first detailed route at 12 threads, in a build folder of its own. Placement, the route stage's scripts and the patches were those of run 018.

================================  ===================  ===================
figure                            run 018              attempt 4
================================  ===================  ===================
spread after the tree stage       0.456 ns             0.456 ns
route-stage repair, setup         +0.037 ns            -0.144 ns
route-stage repair, slew misses   5                    0
short trunk nets (pins <= 3 um)   951                  744
trunk route, first pass           8,536 markers        7,912 markers
trunk route, last pass            572 markers          338 markers
trunk nets fixed                  2,387                2,667
trunk nets named by a marker      418                  345
================================  ===================  ===================

The padding takes two fifths off the trunk route's markers and a sixth off the nets that the detailed route of every other net then lays, at the cost of 0.18 ns of setup after the route stage's repair, which the ECO would have to recover.

The first detailed route of the probe ended at 52 markers (run 018: 23), and the trunk report on its database reads ``3756 trunk nets, 3029 leaf nets, 1406 exceptions``, on 187 nets (135 tree nets, 52 delay-cell nets), against 1,269 on 222 nets in run 018 at the same point. Fewer nets have an exception, but those that do have more met1 and met2 hops, so the report is no cleaner, and setup is worse. The probe was stopped there, was not taken through the antenna stage, the ECO or sign-off, and the padding is not in the flow. Its figures are from the probe's logs and reports, which are not kept.
