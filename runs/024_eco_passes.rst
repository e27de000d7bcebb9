Run 024: late clock leaves and four ECO passes on run 023's routed database
=============================================================================

Run 023 ended with a dec_clk skew of 0.779 ns, 139 route markers in one area of the lane band, and -0.214 ns of register setup at the aged corner. Reading its ECO reports and its routed database gave one cause for the skew and a second one for the markers.

- One gated leaf was late. On the antenna stage's database two registers of ``u_lanes.group[2].slot[5].u_gate.u_cell_6`` had a clock at 4.014 ns at the aged corner, 0.16 ns after the next leaf and 0.75 ns after the earliest sink. They sat behind a balancing delay cell of the tree (``dec_clk_pad_2_559_1``, a clkbuf_2) that the placer had put 120 um from its gate, so it drove 32 fF of wire with a delay of 0.431 ns. The next two leaves (3.862 and 3.820 ns) were the same case. The ECO's skew trim lifts every leaf towards the latest sink, so in run 023 it added 715 delay cells.
- The ECO's detailed routes were cut short. Each route is capped at 10 passes, and in this run's first ECO pass the count was still falling when the route stopped (191 to 103 markers in its last pass). The markers gather in an area of about 160 by 130 um near (1,040, 550) um that holds 12 clkinv_16 of the tree, 44 clock gates, 46 clkbuf_2 and 132 antenna diodes, and every ECO pass lays about 1,000 routed trunk nets of the block again.

Flow changes (``d6fa536``, ``9aa63b6``):

- ``flow/eco.tcl``: a leaf more than 0.25 ns above the registers' mean has its own delay cell stepped to a faster master before the skew trim. The nets of a stepped cell are laid again, because their saved fixed wires no longer meet the new pins (a first start of this run without that step stopped on the open trunk net ``dec_clk_pad_1_1705_1_net``).
- ``flow/backend.mk``: a third and a fourth ECO pass, each on the previous pass's routed parasitics. The marker stage reads the fourth.
- ``flow/route_markers.tcl``: two antenna rounds after the marker route.
- ``make check-clock-tree`` measures every corner before it fails.

Run 024 is ``make finish`` at 12 threads in a copy of run 023's build folder, so the stages up to the antenna stage are run 023's, whose inputs ``9aa63b6`` leaves unchanged. The first three ECO passes ran with the flow of ``d6fa536``. That chain was stopped at the marker stage, after the third pass, to add the fourth, which ran with the marker stage and finishing on ``9aa63b6`` (``flow/eco.tcl`` is the same in both). Sign-off is ``make signoff SIGNOFF_ARGS="--record -j 13" RUN=024`` on ``9aa63b6``.

Stages
------

=======================================  ====================  ====================
figure                                   run 023               run 024
=======================================  ====================  ====================
delay cells made faster (late leaves)    none                  3 in the first pass
skew-trim delay cells, passes 1 to 4     715, 83               51, 11, 71, 1
cells added, passes 1 to 4               862, 131              203, 31, 82, 9
setup aged after passes 1 to 4           -0.282, -0.212        -0.287, -0.202, -0.082, -0.035 ns
markers after passes 1 to 4              202, 246              144, 2, 2, 1
marker stage, markers                    139                   0
hold ff after the last pass              +0.083 ns             +0.100 ns
=======================================  ====================  ====================

The late-leaf step took the three leaves from 4.014 to 3.871 ns (the delay cell to clkbuf_8), from 3.862 to 3.694 ns and from 3.820 to 3.568 ns. The two stepped clkbuf_8 cells did not fit beside their old places and were legalized about 55 um away, into the marker area, where 139 of the first pass's 144 markers lay. The second pass's route took the count from 1,540 to 1 within its 10 passes, so the area is routable once the router is given the passes. The first pass's setup loss (-0.103 to -0.287 ns) is the known one: the pass times the nets it makes without parasitics. Each later pass repairs on the previous pass's extracted parasitics, and they gained 0.085, 0.120 and 0.047 ns.

Sign-off
--------

``make signoff SIGNOFF_ARGS="--record -j 13" RUN=024`` on ``9aa63b6``, from the final database of the stages above::

    FAIL  antenna      1 of 2 items passed, 563 s
            fail pending/nets: nothing fails under the pending row ldpc_decoder:antenna:nets: remove the row
    OPEN  slack        41 of 42 items passed, 684 s
            fail setup/func/ss_100C_1v60_aged: -0.033117 ns (at least 0), u_lanes.u_regfile.read_select[19]_reg/Q to u_inverse_rotator.data_in[28]_reg/D; 1 of 25319 endpoints miss, by 0.03312 ns in all
    FAIL  routing      6 of 7 items passed, 853 s
            fail pending/*: nothing fails under the pending row ldpc_decoder:routing: remove the row
    FAIL  clocks       14 of 16 items passed, 913 s
            fail slew/func/tt_025C_1v80: 164.03 ps (at most 150), u_lanes.group[2].lane[17].u_lane.set[1].subrow[2].state[4]_reg/CLK; 1 of 11071 pins over
            fail slew/shift/tt_025C_1v80: 164.03 ps (at most 150), u_lanes.group[2].lane[17].u_lane.set[1].subrow[2].state[4]_reg/CLK; 1 of 11071 pins over
    FAIL  lvs          11 of 12 items passed, 1166 s
            fail pending/shorts: nothing fails under the pending row ldpc_decoder:lvs:shorts: remove the row
    FAIL  drc          3 of 4 items passed, 2014 s
            fail pending/*: nothing fails under the pending row ldpc_decoder:drc: remove the row
    SIGNOFF FAIL ldpc_decoder (not signed off): 23 passed; failed: routing, antenna, drc, lvs, clocks; open: slack; not applicable: frozen, rebuilt, levels, faults, record

Routing, antenna, DRC and LVS now pass, and fail only on their pending rows from run 023, which are removed. Hold is +0.099 ns, power 186.1 mW and the standard-cell area 746,163 um2. Two items miss:

- Register setup, -0.033 ns on one endpoint, from the register file's read select through the same chain of placement and wire buffers as in run 023 into the inverse rotator's input register. The fourth pass gained 0.047 ns with 9 cells, so a fifth would gain less again.
- Clock transition at the typical corner, 164 ps against 150 ps on one register clock pin. The second pass split the gate ``u_lanes.group[2].slot[5].u_gate.u_cell_6`` (0.286 ns at its output, aged) and moved one of its two registers to the copy, but the three antenna diodes placed for the unsplit net stayed on it, up to about 100 um from the one register left, and its wire runs out to them. The gate split moves registers only, not diodes.

The project's own checks (``make own-checks`` within ``make signoff``)::

    3862 trunk nets, 2971 leaf nets, 683 exceptions
    3862 trunk nets, 11573 segments away from pins, 228242 shapes read, 157 exceptions on 130 nets, 115 of them corner to corner
    dec_clk registers 11015 sram_pins 20 mean_ns 3.528 min_ns 3.375 max_ns 3.927 skew_ns 0.552   (ss_100C_1v60_aged)
    dec_clk registers 11015 sram_pins 20 mean_ns 1.864 min_ns 1.780 max_ns 2.063 skew_ns 0.283   (tt_025C_1v80)
    dec_clk registers 11015 sram_pins 20 mean_ns 1.285 min_ns 1.227 max_ns 1.411 skew_ns 0.185   (ff_n40C_1v95)
    own checks failed: check-clock-trunks check-trunk-spacing

The clock-tree check passes at all three corners (insertion offset +0.028 ns), and its pending row goes. The trunk report falls from 1,359 to 683 exceptions and the spacing check rises from 145 to 157 places. The floorplan and scan check, wire stubs, scan shift, four-state simulation, peer-reset paths and the abstract check pass. ``make handoff RUN=024`` built the views (manifest of ``9aa63b6``, tree clean) with the block not signed off, and ``make integration-tables`` wrote ``doc/integration_tables.rst`` from them.

Not done or not checked
-----------------------

- Two trials on run 024's database after its sign-off, neither kept in the flow:

  - A fifth ECO pass on the fourth pass's parasitics added 5 cells and took the worst setup slack from -0.035 to -0.141 ns (``u_lanes.u_regfile.read_select[19]_reg`` to ``u_inverse_rotator.data_in[44]_reg``), so the passes do not converge on this path.
  - The marker stage with a step that removes antenna diodes farther than 25 um from every other pin of a clock leaf net removed 7 (3 of them on the split gate's net), and its route ended at 0 markers, but the antenna round after it stopped with signal 11 in ``grt::RepairAntennas::setDiodeLoc`` (``odb::dbInst::getBBox``), apparently on a removed diode.

  Both remaining sign-off misses are the next work: the gate split should hand each diode to the net whose register lies nearer, and the read select's buffer chain needs restructuring or a copy of the select register.
- The ECO's detailed routes keep their 10-pass cap. The first pass ended while the count was still falling, and the later passes and the marker stage cleared the area. Raising the cap was not tried.
- A first start of ``make own-faults`` beside ``make handoff`` collided on the finishing stage's stamp and was stopped. Run again alone after the hand-off, it passed ("fault tests passed").
- The stages before the ECO were not run again from an empty build folder with this flow. Their inputs are unchanged since run 023, which ran them from an empty folder.
- The hresetn figure in the integration notes' reset table, and the hclk range derived from it, are still from run 022's layout.
- ``signoff run --release`` was not run, and no release was made.
