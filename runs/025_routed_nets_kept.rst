Run 025: routed nets kept out of the ECO's repair_design, diodes handed over at a gate split
============================================================================================

Run 024 missed sign-off on two items, and its trunk figures were above those listed at run 020. Its routed databases gave a cause for each sign-off miss.

- Register setup (-0.033 ns). The path from ``u_lanes.u_regfile.read_select[19]_reg`` ran through eight buffers of fanout 1 (``wire21292`` to ``wire23580``), all within 15 um of each other, 1.9 ns of the path. A probe of the ECO's ``repair_design`` on the fourth pass's database added a ninth (``wire23588``, a clkbuf_4 at 1.9 um from its driver): the net it drives is a little over the 600 um cut, and the repeater that the wire-length repair gives it lands beside the driver, so it shortens nothing and the next pass does the same. The fifth pass of run 024 (-0.141 ns) was this.
- Clock transition (164 ps at tt). The gate split moves the registers farther from the gate to a copy but left every antenna diode on the unsplit net.

Flow change (``d8b9eaf``, ``flow/eco.tcl``):

- Nets that carry a routed wire when the ECO starts are marked do-not-touch while ``repair_design`` runs (about 60,300 nets in each pass). They have extracted parasitics, and the routed-wire repair after it still buffers those that miss slew or load. On run 024's fourth-pass database ``repair_design`` then added no buffer, against four without the marks.
- A gate split hands each antenna diode to the net of the register nearest to it.

Run 025 is ``make finish`` at 10 threads in a copy of run 024's build folder, so the stages up to the antenna stage are run 023's, whose inputs ``d8b9eaf`` leaves unchanged, and every ECO pass, the marker stage and finishing ran again with the flow of ``d8b9eaf``. Sign-off: ``make signoff SIGNOFF_ARGS="--record -j 5" RUN=025`` on ``d8b9eaf`` (with run 024's pending rows), then ``signoff run signoff/ldpc_decoder.toml --record -j 5`` on ``bda4244``, which removes the three rows that now have nothing under them.

Stages
------

=======================================  =======================================  =======================================
figure                                   run 024                                  run 025
=======================================  =======================================  =======================================
clock gates split, passes 1 to 4         1 in pass 2, no diode moved              2, 1 (2 of its diodes moved), 0, 0
skew-trim delay cells, passes 1 to 4     51, 11, 71, 1                            51, 0, 0, 0
cells added, passes 1 to 4               203, 31, 82, 9                           162, 4, 1, 0
setup aged after passes 1 to 4           -0.287, -0.202, -0.082, -0.035 ns        +0.071, +0.110, +0.111, +0.111 ns
markers after passes 1 to 4              144, 2, 2, 1                             44, 15, 1, no route (see below)
marker stage, markers                    0                                        0
hold ff after the last pass              +0.100 ns                                +0.100 ns
=======================================  =======================================  =======================================

The fourth pass changed no net, so it ran no detailed route and wrote no marker report. The marker stage then read the report that run 024 had left under that name in the copied build folder. Its content was the same as the third pass's (one met2 short between ``dec_clk_leaf_117_net`` and ``dec_clk_trunk_9_251_net``), so the marker stage routed the right two nets again and ended at 0 markers, but from an empty build folder the stage would have stopped on the missing file. ``484f36b`` makes a pass that routes nothing copy its input's report forward. It was not run in a full ECO chain.

The skew trim of the first pass and the late-leaf step took the same cells as in run 024, since both runs start from run 023's routed database. With no repeater chain the later passes had almost nothing to repair. The worst dec_clk path after the fourth pass is a lane message path (``lane_msg[36]_reg`` into a lane's min-sum state, +0.111 ns).

Sign-off
--------

``make signoff SIGNOFF_ARGS="--record -j 5" RUN=025`` on ``d8b9eaf`` failed only on pending rows::

    FAIL  slack        42 of 43 items passed, 1379 s
            fail pending/setup/func/ss_100C_1v60_aged: nothing fails under the pending row ldpc_decoder:slack:setup/func/ss_100C_1v60_aged: remove the row
    FAIL  clocks       16 of 18 items passed, 1563 s
            fail pending/slew/func/tt_025C_1v80: nothing fails under the pending row ldpc_decoder:clocks:slew/func/tt_025C_1v80: remove the row
            fail pending/slew/shift/tt_025C_1v80: nothing fails under the pending row ldpc_decoder:clocks:slew/shift/tt_025C_1v80: remove the row
    SIGNOFF FAIL ldpc_decoder (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, rebuilt, levels, faults, record

With the three rows removed (``bda4244``), ``signoff run signoff/ldpc_decoder.toml --record -j 5`` on the same database::

    PASS  slack        42 of 42 items passed, 1394 s
    PASS  clocks       16 of 16 items passed, 1689 s
    SIGNOFF PASS ldpc_decoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup slack at the aged corner is +0.108 ns over 51,523 timed endpoints, hold +0.100 ns, power 185.9 mW, the worst IR drop 0.84 mV (0.047%) and the standard-cell area 744,799 um2. Routing, DRC, LVS and antennas pass.

Own checks (``make own-checks`` within ``make signoff`` on ``d8b9eaf``)::

    3779 trunk nets, 2971 leaf nets, 663 exceptions
    3779 trunk nets, 11607 segments away from pins, 228149 shapes read, 159 exceptions on 131 nets, 117 of them corner to corner
    dec_clk registers 11015 sram_pins 20 mean_ns 3.509 min_ns 3.298 max_ns 3.826 skew_ns 0.528   (ss_100C_1v60_aged)
    dec_clk registers 11015 sram_pins 20 mean_ns 1.854 min_ns 1.747 max_ns 2.008 skew_ns 0.260   (tt_025C_1v80)
    dec_clk registers 11015 sram_pins 20 mean_ns 1.279 min_ns 1.205 max_ns 1.380 skew_ns 0.174   (ff_n40C_1v95)
    own checks failed: check-clock-trunks check-trunk-spacing

``make own-faults`` on the same build folder passed ("fault tests passed").

A script on the final databases (``report`` of every path from the 22 read-select registers at the aged corner, on the finishing stage's parasitics) gives the worst slack from any of them as +0.251 ns in run 025 (``read_select[9]``) against -0.035 ns in run 024 (``read_select[19]``). The same script counted buffers that drive a single buffer less than 20 um away: 91 in run 025 against 116 in run 024. That count also takes in buffers in series that are there for a reason, such as hold buffers, so it shows no more than that the chains are fewer.

Trunk figures
-------------

The trunk report lists 663 exceptions on 165 nets (run 024: 683 on 176; run 020: 546 on 214) and the spacing check 159 places on 131 nets (run 024: 157 on 130; run 020: 122 on 111). Both stay above run 020's figures.

Comparing the trunk reports of run 023's and run 024's stage databases net by net shows where the exceptions come from. Run 023's first detailed route leaves 314 on 131 nets, the antenna stage 445 on 148, and every one of those nets keeps its exceptions to the end. The ECO then adds 238 on 28 nets, each a trunk net whose pins the skew trim, the late-leaf step or a gate split changed, so that it lost its fixed wire and was laid again among routed signal nets (64 on ``dec_clk_trunk_9_65_net``, 41 on the output net of the delay cell that the late-leaf step made a clkbuf_8, which was legalized 55 um away).

A trunk repair stage after the marker stage (``d23fffd``: ``flow/trunk_neighbours.py``, ``flow/trunk_repair.tcl``, ``flow/trunk_clearance.tcl``) was written to mend both causes and tried on run 024's marker database at 5 threads:

- Trunk route. The 176 trunk nets with hops lose their wires, and so do the 4,364 other nets with a met2 to met4 shape within 1.5 um of their pins or named by the spacing check; those keep their guides in a file. The trunk nets are then routed alone on met3 and met4. The trunk report on the result gave 0 exceptions, but the route ended at 214 markers (157 metal spacing, 57 shorts) after 10 passes and 70 minutes, and the 140 trunk nets with a marker keep routed wires, which the next route lays again from their guides.
- Clearance route. The other nets get their guides back and are routed with obstructions grown by the layer spacing (0.3 um) over the 8,399 double-width segments of fixed trunk wires away from pins. The first pass ended at 29,385 markers and the second at 5,309. The probe was stopped there, since the stage could not be finished and signed off in the time left.

The same stage (``d23fffd``) was then started at 10 threads on run 025's marker database, beside sign-off: 165 trunk nets with hops and 4,205 other nets (4,143 at their pins, 135 beside a trunk wire). Its trunk route ended at 185 markers after 10 passes, and 125 of the 165 trunk nets kept routed wires for their markers. Its clearance route, over 8,556 obstructions, went from 28,767 markers to 5,428 and 4,354 in its first three passes, and was stopped in its fourth to give the machine to the CI run. The stage is therefore taken out of the make chain again (``bda4244``), and run 025's final database is the marker stage's. Both routes need fewer markers before the stage can serve: the trunk route among routed signal nets converges slowly, and 0.3 um of obstruction round every fixed trunk segment makes most of the 4,205 nets' first routes illegal.

Not done or not checked
-----------------------

- The trunk figures stay above run 020's. The trunk repair stage is not in the make chain; its scripts run from ``d23fffd``.
- The stages before the ECO were not run again from an empty build folder with this flow. Their inputs are unchanged since run 023, which ran them from an empty folder.
- The hresetn figure in the integration notes' reset table, and the hclk range derived from it, are still from run 022's layout.
- ``signoff run --release`` was not run, and no release was made.
