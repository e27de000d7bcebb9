Run 023: the issue port with a registered iss_ready
===================================================

Run 022 missed setup on one endpoint, the combinational path from iss_instr[12] and [13] to iss_ready, by 0.190 ns at the aged corner. The two 5.8 ns issue budgets leave that arc 0.82 ns, and the port buffers alone take about half of it. The RTL of ``1613d48`` makes iss_ready the queue's registered room. START and FINISH wait behind the port in the issue stage, unused codes are taken at once, and a codeword keeps the CONFIG of the first cycle in which its first LLR beat is offered, because START can now be taken before its buffer is full. The flow is that of ``079d69f``, unchanged.

Run 023 is ``make layout`` at 12 threads from an empty build folder, then ``make signoff SIGNOFF_ARGS="--record -j 13" RUN=023`` and ``make handoff RUN=023`` on ``e57ccfe`` (the same RTL, flow and constraints, with the testbench and the mutant proof of this change).

First start, stopped
--------------------

A first start on ``0e40943`` produced a result only when the result register was empty or being taken, so res_ready reached the result logic. Its clock tree stage gave -0.213 ns at the aged corner on a new path::

    res_ready (in) ... u_dec_regs.failed_count[6]_reg/D      -0.213   slack (VIOLATED)

res_ready passed through produce_result into the FAILED counter's increment and the buffer state. The run was stopped at the route stage. A result is now produced only while res_valid is low (``1613d48``), so res_ready reaches res_valid alone, as in run 022, at the cost of one cycle between back-to-back results. The workload figure is unchanged (2,478 cycles a codeword).

Stages
------

==============================================  ==========================  ==========================
figure                                          run 022 (RTL 05d54c4)       run 023 (RTL 1613d48)
==============================================  ==========================  ==========================
synthesized cells                               53,498                      53,000
trunk nets after the tree                       4,440                       3,728
tree stage setup aged / hold ff                 +0.039 / n/a                +0.073 / +0.084 ns
route-stage repair, setup after                 +0.007 ns                   -0.058 ns, 0 slew miss
trunk route markers, nets routed again          546, 339                    300, 312
first detailed route, markers                   54,853 to 67                52,045 to 22
trunk report after it                           330 on 135 nets             314 exceptions
antenna stage setup aged (TNS), hold ff         -0.286 (-0.309), +0.072     -0.103 (-0.115), +0.078
ECO first pass, setup aged, markers             -0.367, 0                   -0.282, 202
ECO second pass, setup aged, markers            -0.190, 0                   -0.212, 246
marker stage, markers                           0                           139
==============================================  ==========================  ==========================

The port path is gone: sign-off's output_setup item passes, and its pending row goes. The misses of run 023 are elsewhere.

- Register setup. The worst path after the second ECO pass is ``u_lanes.u_regfile.read_select[9]_reg`` to ``u_lanes.changed_lanes[4]_reg`` at -0.212 ns, 12.1 ns of data path of which 5.3 ns are a chain of placement and wire buffers on the select's fanout. The write-back paths into ``u_inverse_rotator.data_in`` follow at -0.065 to -0.007 ns, with a launch clock 0.38 ns later than the capture clock. Four endpoints miss at sign-off.
- Markers. The ECO's detailed route ended at 202 and 246 markers, and the marker stage left 139 (100 shorts, 39 spacing, 116 of them on met1 and 23 on met2), all in one area of about 150 by 100 um near x = 1,000 um and y = 550 um. The area holds 59 antenna diodes and 14 clock gates with their trunk wires, against about 11 diodes in an area of the same size elsewhere in the lane band. The diagnosis ends there, and the area's pin access was not examined.
- Antenna. net17895, one of the 90 nets that the marker stage routed again, reaches a ratio of 400.45 on met1 against 400. The marker stage runs no antenna repair.

Sign-off
--------

``make signoff SIGNOFF_ARGS="--record -j 13" RUN=023`` on ``e57ccfe``::

    FAIL  antenna      0 of 1 items passed, 311 s
            fail nets: 1 nets break an antenna rule: net17895 on met1 at _50658_/B1 (ratio 400.45, at most 400.00)
    FAIL  slack        41 of 43 items passed, 647 s
            fail setup/func/ss_100C_1v60_aged: -0.21429 ns (at least 0), u_lanes.u_regfile.read_select[9]_reg/Q to u_lanes.changed_lanes[4]_reg/D; 4 of 25320 endpoints miss, by 0.304 ns in all
            fail pending/output_setup/func/ss_100C_1v60_aged: nothing fails under the pending row ldpc_decoder:slack:output_setup/func/ss_100C_1v60_aged: remove the row
    FAIL  routing      4 of 9 items passed, 1069 s
    FAIL  lvs          10 of 11 items passed, 1093 s
    FAIL  drc          3 of 5 items passed, 1802 s
    SIGNOFF FAIL ldpc_decoder (not signed off): 24 passed; failed: routing, antenna, drc, lvs, slack; not applicable: frozen, rebuilt, levels, faults, record
    4526 trunk nets, 2972 leaf nets, 1359 exceptions
    4526 trunk nets, 11412 segments away from pins, 226169 shapes read, 145 exceptions on 119 nets, 108 of them corner to corner
    dec_clk registers 11015 sram_pins 20 mean_ns 3.579 min_ns 3.457 max_ns 4.236 skew_ns 0.779
    own checks failed: check-clock-trunks check-trunk-spacing check-clock-tree

The output endpoints all meet, so the port path's pending row is gone. Hold is +0.083 ns, power 187.7 mW, the worst IR drop 0.84 mV, and no pin is over the slew, load or fanout limits. The routing check's 130 rule places and 34 shorts, the 25 DRC errors (17 m1.2, 8 m2.2) and the 12 LVS shorts all lie in the marker area. The clock-tree check stops at its first corner, so skew at the typical and fast corners was not measured, and the register with the 4.236 ns clock was not traced. ``make handoff RUN=023`` built the views (manifest of ``e57ccfe``, tree clean) with the block not signed off. ``make integration-tables`` stopped on the missing typical clock-tree report, so ``doc/integration_tables.rst`` is still generated from run 022's views. ``make own-faults`` was not run on this layout.

Trunk spacing
-------------

All of run 022's 202 spacing places appear in the first detailed route of the other nets (206 after it, 202 at the end), none in the trunk route. 195 of them are signal wires, 10 leaf clock nets and 1 a signal via, each laid next to a trunk wire that was already fixed. The detailed router holds another net only to the LEF's 0.3 um from a fixed wire, because the rule's spacing is applied to shapes that are not fixed, and the LEF has no end-of-line or corner rule on met3 and met4. The router keeps the next track along a trunk clear (0.04% of met4 trunk length against 58% for signal wires), so only 10 places are parallel runs. The rest are line ends, corners and wrong-way jogs 0.33 to 0.58 um away.

The places gather where the global route's plan, one track a trunk, leaves too few tracks once each trunk takes its real width and spacing. On met4, run 022 has 0.71 places per mm of trunk wire in gcells where the plan fits with the real trunks, 4.16 where it fits only at one track a trunk, and 5.32 where the plan was already over capacity. At the same planned margin the density also rises with the number of trunks in the gcell. This is why run 022, the first run with the one-track plan, has more places than run 020 (122). The figures come from scripts run on run 022's stage databases.

A probe on run 022's ECO database tried one remedy: met3 and met4 obstructions over every fixed trunk wire away from its pins, grown by 0.3 um, during a detailed route of the 165 other nets at the places (2 threads, 4 passes in place of the flow's 10). The places fell from 202 on 170 nets to 6 on 4, with 22 markers left after 4 passes and 9 trunk nets opened, because the probe did not remove the routed trunk wires before the route as the flow does. A full first detailed route with the obstructions, and a 10-pass route, were not run. The remedy is not in the flow.

Not done or not checked
-----------------------

- No third ECO pass or marker repair was run on this layout. The register setup, the markers and the antenna net are the next work.
- The trunk report's rise from 314 exceptions after the first detailed route to 1,359 at the end was not split by stage. On the final database the spacing check lists 145 places on 119 of 4,526 trunk nets (run 022: 202 on 170).
- The obstruction remedy for the trunk spacing was probed on run 022 only.
- ``signoff run --release`` was not run, and no release was made.
