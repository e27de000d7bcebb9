Run 014: rebuild on a new machine, global route stops with GRT-0228
====================================================================

Run 014 builds the RTL of commit ``c066996`` from synthesis with ``make layout`` in an empty build folder, 12 threads, on a newly installed machine. It was meant to repeat run 013. Synthesis, floorplan, placement and the clock tree repeat run 013's figures exactly: 52,910 cells, placed WNS -0.004 ns on ideal clocks, +0.098 ns after the tree at the aged corner, hold +0.095 ns at ff, mean dec_clk insertion delay 3.562 ns.

The route stage does not repeat. Its repair on global-route parasitics resized 342 cells and added 221 buffers (run 013: 335 and 237), and the incremental global route that follows it stopped::

    [INFO RSZ-0039] Resized 342 instances.
    [INFO RSZ-0038] Inserted 221 buffers in 237 nets.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (198, 105) usage=65533 limit=3000
    Error: route.tcl, 47 GRT-0228

Diagnosis
---------

A usage of 65533 is a 16-bit count that has gone three below zero, not congestion. The first global route of the stage had run extra iterations against overflow and dropped the trunk rule from one net to ease it::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: dec_clk_trunk_9_129_net

That net runs 700 um west from x = 758 um, y = 1,066 um. The router keeps a per-edge count for nets with a non-default rule and refunds a net on rip-up by what that count says now, not by what the net was charged, so a rip-up after such a change can take more usage than was put in. The open OpenROAD pull request "GRT: fix NDR usage during 2D rip-up" describes this asymmetry. Run 013 passed the same script on the previous machine, after a different repair.

Attempts
--------

===  ==================================================================  ==========================================
try  change                                                              result
===  ==================================================================  ==========================================
1    ``6ebd4e0``: every cell on a trunk net (6,790 clock buffers,         the same stop at the same edge
     inverters and clock gates) kept from resizing and moving through
     the repair, so that no trunk net is ripped up
2    ``e3a7233``: the repair and the antenna repair run on a global       the route stage runs through
     route made without the trunk rule; a fresh global route with the
     rule then gives the detailed router its guides
===  ==================================================================  ==========================================

Try 1 shows that the trunk nets' own rip-up was not the cause. In try 2 no route that carries the rule is ever changed incrementally. From ``6_route_repair.txt`` of try 2::

    before repair: setup -0.970 ns, slew violations 157
    after repair: setup -0.241 ns, slew violations 6

Both global routes of try 2 end without overflow (4 min 48 s without the rule, 7 min 15 s with it on 3,767 trunk nets, and no net loses the rule this time). The antenna repair on the first route added 1,239 diodes in three rounds. The first detailed route ends with no marker after eight passes (43,019 markers after the first pass), and the antenna stage with no marker and no antenna violation.

Figures before the ECO
----------------------

===============================  ===========  ===========
figure                           run 013      run 014
===============================  ===========  ===========
logic cells after synthesis      51,428       51,428
tree WNS aged                    +0.098 ns    +0.098 ns
repair on route estimates        -0.955 ns    -0.970 ns
after that repair                -0.049 ns    -0.241 ns
global route overflow            0            0
first detailed route, markers    45 (10)      0 (8)
antenna stage, markers           0            0
extracted WNS aged               +0.108 ns    -0.237 ns
extracted TNS aged               0            -1.024 ns
extracted hold ff                +0.068 ns    +0.083 ns
===============================  ===========  ===========

The worst path after extraction runs from a lane's write-back minima-set register to the inverse rotator's input register::

    Startpoint: u_lanes.group[0].lane[0].u_lane.wb_set_reg
    Endpoint: u_inverse_rotator.data_in[119]_reg
                                        -0.237   slack (VIOLATED)

The next four (-0.146 to -0.130 ns) start at the same lane's ``wb_subrow[0]`` register. The repair on a route made without the trunk rule reached -0.241 ns where run 013's reached -0.049 ns, and the extraction kept that figure. The ECO stage's setup repair runs on it next.

ECO stage
---------

From ``7_eco.txt``::

    before | ss_100C_1v60_aged setup -0.237 hold 0.358 | ff_n40C_1v95 setup 2.050 hold 0.083
    dec_clk trim sky130_fd_sc_hd__clkbuf_2: mean 3.395 to 3.541 ns
    port buffers added: 36
    antenna round 1: nets over the ratio 16 before, 4 after
    antenna round 2: nets over the ratio 4 before, 2 after
    after | ss_100C_1v60_aged setup 0.023 hold 0.516 | ff_n40C_1v95 setup 1.988 hold 0.090

The setup repair resized 12 cells on the write-back paths (WNS -0.237 to +0.051 ns on its estimate), and 28 hold buffers went in. The detailed route stopped with DRT-1231 on the same pin as in run 013 (``u_ahb_regs.settle[0]_reg/RESET_B``), removed that net's wire and ran again, and then each of its three routes stayed at 640 to 650 markers from the fifth pass (505 shorts and 133 spacing in the first, 438 of them on met1), in two clusters: x = 1,000 to 1,100 um, y = 500 to 600 um among the lanes, and x = 2,500 to 2,550 um, y = 1,500 to 1,600 um above post SRAM 4's pin face, where run 013 stopped too. The report line "cells added or changed" prints a negative count, so that figure of the ECO report is wrong and was not used.

Sign-off
--------

A whole ``signoff run --record`` on run 014's final database and GDS gave SIGNOFF FAIL: 26 checks passed, among them slack (setup +0.025 ns aged in func, +8.069 ns in shift; hold +0.090 ns at ff), DRC of the GDS (0 markers, density not checked), LVS, routing, rtl, equiv, gatesim, crossings, power (183.4 mW) and IR (0.05% on each rail). Open on their rows: electrical (63 slew pins at the aged corner, worst 2.121 ns on one net carrying 26 antenna diodes from the ECO's antenna rounds; message SRAM 0 dout1[7] at 49.23 fF against 27.56 fF) and clocks (4 register clock pins at 154 ps at typical). Failed with no row at the time: antenna (2 nets); the row is now in ``signoff/pending``.

The project's own checks on the final database: floorplan 8 of 8, clock tree (dec_clk mean insertion 3.575 ns, skew 0.553 ns aged, 0.299 ns tt, 0.206 ns ff), wire stubs, the scan shift through all 40 chains and the four-state simulation pass. The trunk report fails (3,216 of 3,826 trunk nets with met1 or met2 wire away from their pins; run 013: 1,150 of 3,872). The peer-reset check fails on this netlist, which predates the R14 change, and passes on the synthesized netlist of the current RTL.

Not done: no further ECO was tried in this run.

Electrical misses, read after the run
-------------------------------------

The ECO's own report after extraction (``7_eco_electrical.txt``) lists 64 pins on 7 nets. Their wires were measured in the ECO's DEF, their parasitics read in its aged-corner SPEF, and their guides in ``6_route.guide``:

=================================  ==========  ======  ======  ===============================================
net                                half perim  routed  diodes  cause
=================================  ==========  ======  ======  ===============================================
net14237 (buf_12 to _75257_/B1)    576 um      2,775   26      detour east to x = 2,163 um and back
net16952 (to 7 register-file D)    470 um      2,132   0       detour
net17194                           610 um      2,022   2       detour
net13545                           1,094 um    1,834   1       long net
net15558 (post SRAM 0/1 addr0[7])  1,304 um    1,627   39      long net, two SRAM pins 540 um apart
net22469                           1,142 um    1,364   6       long net
message SRAM 0 rd_data[7]          635 um      432     1       SRAM read pin over its load limit
=================================  ==========  ======  ======  ===============================================

net14237 carries 433 fF and 4.65 kohm at the aged corner: its load lies 546 um below its buf_12 driver in the lanes, with no macro between, and the wire runs 800 um east on met1 and met2 and back. Its guide in ``6_route.guide`` spans the same box (x = 1,366 to 2,180 um), so the detour comes from the global route that gave the guides, the one with the trunk rule, not from the detailed router. The route stage's repair ran on the route without the rule and saw 6 slew misses; after the detailed route and extraction there were 507, and the ECO's repair, which buffers by each net's Steiner estimate, resized the driver (2.94 to 2.12 ns) but could not see the detour. The 26 diodes add about 23 fF of the 433 fF, so the earlier reading that the antenna rounds' diodes caused the miss was wrong.

The four register clock pins over 150 ps at typical sit on one leaf net: ``u_lanes.group[2].slot[5].u_gate.u_cell_4``, a sdlclkp_4 (the library's largest clock gate), drives four registers over 120 um through 40 fF of wire, 281 ps at the aged corner with 87 ps at the gate's input. The next leaf reads 265 ps aged and 146 ps at typical.

Changes that follow (flow, for the next run): the ECO buffers, beside its driver, every signal net that still misses its slew or load limit on the routed parasitics after its repair, and the net is routed again from a fresh guide; a leaf whose clock gate output is slower than 0.25 ns at the aged corner gets a copy of its gate for the farther half of its registers; the route stage reports the slew misses on the guides' global route as well.
