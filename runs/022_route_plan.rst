Run 022: the present RTL routed, with trunks planned without the rule
=====================================================================

Run 022 takes run 021's second start (RTL of ``05d54c4``, flow of ``8069790``) on from its tree stage with the route stage of ``1c07d5b``, at 12 threads. The build folder is run 021's, whose stages up to the tree are unchanged by content (the stamps of every earlier stage compared equal), so they were not run again. Everything from the diode stage on ran again.

Route-stage probes
------------------

Run 021's route stage stopped because the global route with the trunk rule dropped the rule from a register-file trunk net (GRT-0273). Its probe with single spacing in the rule routed without overflow, and its repair then stopped on GRT-0183. Three probes at 4 and 3 threads on run 021's diode-stage database tried the repair once more:

=========================================================  ==========================================================
global route plan for the trunks                            result
=========================================================  ==========================================================
double width, single spacing on met4 (double on met3)      route converged in 1:21, 0 overflow; repair stopped after 20 minutes on GRT-0183 at ``dec_clk_pad_1_2456_1_net``
the same, every clock net and cell marked do-not-touch     the same GRT-0183 on the same net
no rule (one track each)                                   route converged in 0:48, 0 overflow; repair ended at +0.007 ns, no slew miss, 3 minutes
=========================================================  ==========================================================

The net of the GRT-0183 runs 12 um from a delay cell at (1585.6, 924.8) to a clock gate at (1597.6, 922.1), in the same register-file gcells where run 021's route had its usage of 206 against a capacity of 15. A stack trace of the stopped repair showed the incremental route re-routing nets in its 3D maze after each new repeater (``updateDirtyRoutes`` under ``resizeToTargetSlew``). The do-not-touch marks did not stop it, so the trunk net was re-routed for the congestion of the new repeaters, not for a change of its own.

Either rule makes the router count a trunk as two met3 tracks, and double spacing on met4 also as two met4 tracks (1.05 um against a pitch of 0.92 um). Without the rule each trunk counts as one track. The trunks are then drawn alone with the full rule, before any signal net, so the under-count is taken by the signal route that follows, not by the trunks.

``1c07d5b`` takes the trunk rule off for the global route and puts it back before the trunk route.

Route stage
-----------

::

    before repair, on the global route: setup -0.662 ns, slew violations 833
    after repair, on the route that gives the guides: setup 0.007 ns, slew violations 0
    clock trunk nets planned without the rule: 4440
    trunk nets left to the detailed route for pins within the access reach: 1160
    [INFO DRT-0199]   Number of violations = 9093.  3120.  2711.  1502.  1188.  952.  793.  685.  647.  624.  546.   (trunk route)
    trunk nets with FIXED wire: 2941, left as they were for their markers: 339, fixed before: 0
    trunk nets routed again for their markers: 339
    [INFO DRT-0199]   Number of violations = 579.  10.  1.  0.                                                   (trunk_retry.tcl)
    4440 trunk nets, 3083 leaf nets, 1490 exceptions                  (1,160 short nets not yet routed)

The detailed route of every other net then went from 54,853 markers after its first pass to 67 after its tenth (run 020: 49,315 to 7), and the trunk report on its database reads ``4440 trunk nets, 3083 leaf nets, 330 exceptions``, on 135 nets (run 020 at the same point: 419 on 198).

Antenna stage
-------------

The antenna stage took the nets over the ratio from 257 to 11 and then to 0, put 10 fixed trunk wires back after the repair, and ended with 2 markers. Extracted, it reads -0.286 ns setup at the aged corner (TNS -0.309 ns) and +0.072 ns hold at ff. The worst path runs from ``u_lanes.u_regfile.read_select[4]_reg`` through seven placement buffers to ``u_lanes.changed_lanes[6]_reg``, launched 0.38 ns later than it is captured.

ECO
---

The first start of the ECO stage stopped at its last placement check, after its detailed route had ended at 0 markers::

    [WARNING DPL-0011] Padding check failed (2).
     _83504_
     _83569_
    [ERROR DPL-0033] detailed placement checks failed.

Both are tie cells (``conb_1``), which the flow pads by one site on each side so that new cells leave room for their pins. The antenna stage had placed a diode right against ``_83504_``, and the ECO keeps every existing cell where it is. On the antenna stage's database the placement check fails with the padding set and passes without it, so ``079d69f`` takes the padding off after the ECO's legalization. The stage started again from the antenna stage's database.

The first pass then added 60 port buffers, split one clock gate and trimmed 18 leaf drivers for skew, and ended its route and antenna rounds at 0 markers::

    before | ss_100C_1v60_aged setup -0.286 hold 0.446 | ff_n40C_1v95 setup 0.584 hold 0.072
    after  | ss_100C_1v60_aged setup -0.367 hold 0.524 | ff_n40C_1v95 setup 0.446 hold 0.100

The issue port's combinational path
-----------------------------------

The worst path after the first pass is the one that the repaired issue port made, from iss_instr[12] or [13] through the block to iss_ready. The two issue budgets of 5.8 ns leave it 0.82 ns of the 12.82 ns period after the 0.4 ns uncertainty. Up to the tree stage it had no port buffers and met with +0.039 ns. The ECO gives every switching port a buffer, as the sign-off command's electrical check asks, and those two buffers alone take 0.62 ns of the 0.82 ns::

    iss_instr[12] (in)                                   9.595
    port_in_buf23147/X (sky130_fd_sc_hd__buf_2)   0.323  9.918
    _46679_/Y (sky130_fd_sc_hd__nand3_4)          0.230 10.149
    _46681_/Y (sky130_fd_sc_hd__nand3_4)          0.197 10.346
    _46682_/Y (sky130_fd_sc_hd__inv_4)            0.089 10.434
    port_out_buf23149/X (sky130_fd_sc_hd__buf_4)  0.301 10.735
    iss_ready (out)                                     10.736   required 10.380   slack -0.357

The pins are 30 um apart on the south edge (iss_ready at x = 1880.6 um, iss_instr[12] and [13] at 1907.7 and 1910.0 um), so the wire adds little. A probe on the first pass's database (3 threads, routed parasitics, cells swapped in place) tried every size of the five cells on the path one after the other: the best is -0.310 ns (input buffer buf_4, inverter inv_2, output buffer buf_6). Sizing can't close it. A second probe on the final database merged the three gates into one a221oi (iss_ready = !((iss_instr[12] & s) | (iss_instr[13] & result_owed) | !room), with s and !room from gates off the path) and timed it on placement estimates: -0.722, -0.460 and -0.398 ns for a221oi_1, _2 and _4, against -0.224 ns for the three gates as routed on the same estimates. The complex gate's rising output through three series PMOS is slower than the three small stages, so no change of the netlist between the two port buffers closes the path. The repaired port's rule, that iss_ready depends in the same cycle on the offered instruction, does not fit the two 5.8 ns budgets with port buffers at the aged corner. It stands as a miss of the slack check in ``signoff/pending``.

Second pass, marker stage and finishing
---------------------------------------

The second pass resized both port buffers on the path to buf_6 and added 9 cells, and its route ended at 0 markers, so the marker stage had no net to route again::

    after | ss_100C_1v60_aged setup -0.190 hold 0.524 | ff_n40C_1v95 setup 0.488 hold 0.100
    wires removed for the markers of the ECO: 0 ()

The port path is then the only failing endpoint (-0.190 ns, input buffer 0.231 ns, three gates 0.478 ns, output buffer 0.242 ns); the next path has +0.054 ns. The finishing stage wrote the final database, GDS, netlist, parasitics at three corners and the aged timing model.

Sign-off, own checks and hand-off
---------------------------------

``make signoff SIGNOFF_ARGS="--record -j 12" RUN=022`` on ``af8f2dd`` (the flow of ``079d69f`` with this record's first part and the pending row for the port path) and ``make handoff RUN=022``, both on the final database above::

    OPEN  slack        41 of 42 items passed, 642 s
            fail output_setup/func/ss_100C_1v60_aged: -0.18974 ns (at least 0), iss_instr[12] to iss_ready; 1 of 129 endpoints miss
    PASS  drc          3 of 3 items passed, 2020 s
    SIGNOFF OPEN ldpc_decoder (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record
    4458 trunk nets, 3084 leaf nets, 521 exceptions
    4458 trunk nets, 12554 segments away from pins, 240288 shapes read, 202 exceptions on 170 nets, 140 of them corner to corner
    own checks failed: check-clock-trunks check-trunk-spacing

Every other own check passes: the floorplan and scan targets (8 of 8, utilization 45.0%, 40 chains of 56 to 283 flip-flops), the insertion delay (+0.043 ns from 3.5 ns) and skew at each corner, the wire stubs, the scan shift through all 40 chains of the routed netlist, the four-state reset simulation, the peer-reset check and the abstract (4 of 4). ``make own-faults`` passes: each own check fails on its damaged input. The peer-reset check, the four-state simulation and their fault tests also passed on their own before the sign-off run.

======================================  =====================  ============================
figure                                  run 020 (RTL 1873086)  run 022 (RTL 05d54c4)
======================================  =====================  ============================
synthesized cells                       53,065                 53,498
trunk nets after the tree               3,756                  4,440
global route with the trunk rule        converges              drops the rule (run 021)
trunk route markers, nets routed again  572, 418               546, 339
first detailed route, markers           49,315 to 7            54,853 to 67
trunk report after it                   419 on 198 nets        330 on 135 nets
antenna stage setup, aged (TNS)         -0.044 ns (-0.077)     -0.286 ns (-0.309)
ECO second pass, setup aged / hold ff   +0.053 / +0.100 ns     -0.190 / +0.100 ns
setup at registers only, sign-off       +0.052 ns              +0.054 ns
trunk report, final                     546 on 214 nets        521 on 154 nets
trunk spacing, final                    122 on 111 nets        202 on 170 nets
routed cell area                        749,591 um2            761,440 um2
power, sustained workload               186.0 mW               192.0 mW
sign-off verdict                        PASS (29 checks)       OPEN (28 passed, slack open)
======================================  =====================  ============================

The worst paths of the final database, written by ``make path-excerpts``, are in ``runs/022_paths.txt`` (setup -0.190 ns at the aged corner on the port path, hold +0.100 ns at ff, on the flow's extraction). The layout picture ``runs/layout.png`` is drawn from the antenna stage's DEF.

The hand-off views (``build/handoff/``, manifest of ``af8f2dd``, tree clean) were made with the block not signed off. ``doc/integration_tables.rst`` was generated again from them; its new table of combinational arcs gives iss_instr[12] to iss_ready 0.920 ns in the timing model, a margin of -0.100 ns against the two budgets, where sign-off's path gives -0.190 ns; the difference was not examined.

Not done or not checked
-----------------------

- The port path: no fix is in the design. The documents' rule for iss_ready and the two 5.8 ns budgets can't both hold with port buffers at the aged corner.
- Whether planning the trunks at one track in the global route adds to the spacing check's figure (202 against 122) was not examined. Of the 202 places, 138 are on met4 (37 side by side) and 64 on met3 (25 side by side); run 020's split by layer was not recorded.
- ``signoff run --release`` was not run, and no release was made.
- The run did not start from an empty build folder: synthesis to the tree stage were run 021's, with the same inputs by content.
