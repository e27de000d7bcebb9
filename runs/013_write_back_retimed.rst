Run 013: changed flags registered, repair on route estimates
============================================================

Run 013 builds from synthesis with ``make layout`` in an empty build folder, 12 threads. Against run 011 it carries three changes: the register file's one-hot read select and the lanes' changed flags registered before their OR (both in ``runs/012_write_back_select.rst``, landed together in commit ``c066996``), and a repair on global-route parasitics in the route stage (landed in ``592582e``). The commits that run 013 was built from did not land one by one; their content is in these two.

Repair on route estimates
-------------------------

The route stage now repairs slew, capacitance and setup after the global route, on parasitics taken from each net's route, and only then repairs antennas and starts the detailed route. From ``6_route_repair.txt``::

    before repair: setup -0.955 ns, slew violations 253
    after repair: setup -0.049 ns, slew violations 2

The tree stage had reported +0.098 ns on placement estimates, so global-route parasitics read about 1 ns worse than those, as the extraction did in runs 010 and 011 (+0.071 ns after the tree, -1.256 ns after the first detailed route in run 011). The repair resized 335 cells and added 237 buffers.

Figures before the ECO
----------------------

===============================  ===========  ===========
figure                           run 011      run 013
===============================  ===========  ===========
logic cells after synthesis      51,205       51,428
placed WNS aged (ideal clocks)   +0.020 ns    -0.004 ns
tree WNS aged                    +0.071 ns    +0.098 ns
tree hold ff                     +0.096 ns    +0.095 ns
global route overflow            0            0
first detailed route, markers    0 (8 passes) 45 (10 passes)
antenna stage, markers           0            0
antenna stage, nets left         5            4
clock nets open                  0            0
setup WNS aged, extracted        -1.256 ns    +0.108 ns
setup TNS aged, extracted        -8.94 ns     0
hold WNS ff, extracted           +0.063 ns    +0.068 ns
slew violations, extracted       n/a          198 pins (worst 1.70 ns)
===============================  ===========  ===========

Setup closes on the routed and extracted database before the ECO, for the first time. The worst path runs from the write-back's minima-set select (``wb_set``) through five buffers to the lanes' state muxes and into the inverse rotator's input register (+0.108 ns). The first detailed route stopped at its cap of ten passes with 45 markers (32 shorts and 13 spacing markers on met1 and met2 among lane nets, near x = 1,070 to 1,180 um, y = 548 um); the antenna stage's first detailed route ended with none.

ECO stopped by DRT-1231
-----------------------

The ECO stage's repair ran (97 leaf drivers got a skew trim, 17 buffers and 41 resized cells for slew, one resized cell for setup, 25 hold buffers), and its detailed route stopped in its third pass (8,596 and then 848 markers after the first two)::

    [ERROR DRT-1231] Pin u_ahb_regs.settle\[0\]_reg/RESET_B does not have access point
    Error: eco.tcl, 264 DRT-1231

The ECO had not changed that net. The ECO script (landed in ``592582e``) wraps the detailed route in the ECO stage: when it stops with DRT-1231, the net of the named pin loses its wire and the route runs again, up to ten times. The stage ran again from the antenna stage's database with that script (its repair repeats exactly, with 104 leaf drivers given a skew trim against a latest sink of 3.789 ns, one clkbuf_2 ahead of the clock pin's buffer taking the mean from 3.388 to 3.534 ns, and 36 port buffers). The route stopped again with DRT-1231 on the same pin, the wrapper removed the wire of its net (``net3503``, 16 pins), and the second attempt passed its pin access::

    pin u_ahb_regs.settle\[0\]_reg/RESET_B had no access point: the wire of net3503 is removed and the route runs again

It then stayed at 817 markers from its fifth pass to its tenth (638 shorts, 172 spacing, 7 recheck), three quarters of them within x = 2,500 to 2,560 um and y = 1,520 to 1,580 um, above post SRAM 4's pin face (its top edge is at y = 1,525.7 um). The shorts pair signal nets with each other and with a trunk net (``dec_clk_trunk_9_371_net``). A copy of the stage run up to its detailed route and compared with the antenna stage's database shows what the ECO changed there: two o21ai_2 cells resized and moved by 6 and 7 um (``_65031_``, the worst slew pin before the ECO, and ``_65006_``), and three resized cells, in a region that holds 350 antenna diodes, 32 read-capture registers and 39 buffers. Along the south edge, where the DRT-1231 pin lies, the ECO put 34 of its 36 port buffers within 80 um of the die edge, with the insertion trim, four skew trims and three hold buffers. The cause of the stuck markers is not yet found.

ECO result and final database
-----------------------------

The first antenna round after the ECO's route took the antenna count from 11 to 2 nets and the second to none; the router's count stayed at 817 in both. From the stage's own extraction (``7_eco.txt``)::

    before | ss_100C_1v60_aged setup 0.108 hold 0.281 | ff_n40C_1v95 setup 2.073 hold 0.068
    after | ss_100C_1v60_aged setup 0.116 hold 0.519 | ff_n40C_1v95 setup 2.006 hold 0.086

Slew misses fell from 198 pins to 5 (worst post SRAM 0 addr0[7], 1.32 ns). The worst setup path after the ECO is a clock-gate enable, from ``acc_set_reg`` through a chain of 13 repair buffers to ``u_lanes.group[0].slot[0].u_gate.u_cell_20/GATE``::

    24    0.119    0.398    0.617    8.193 ^ place18397/X (sky130_fd_sc_hd__buf_6)
    ...
     4    0.040    0.198    0.410   15.074 ^ wire21639/X (sky130_fd_sc_hd__buf_4)
                   0.198    0.005   15.079 ^ u_lanes.group[0].slot[0].u_gate.u_cell_20/GATE (sky130_fd_sc_hd__sdlclkp_4)
                                     0.135   slack (MET)

Sign-off
--------

``signoff run --record`` on the final database (``runs/signoff.csv``):

======================  ==============================================================
check                   result
======================  ==============================================================
slack                   setup +0.113 ns aged in func mode, +8.109 ns in shift mode; hold +0.086 ns ff, +0.182 ns tt, +0.476 ns aged (the row of run 010 had nothing left under it and is removed)
electrical              5 slew pins at the aged corner (worst 1.323 ns), post SRAM 5 dout1[0] at 39.2 fF against 27.56 fF
clocks                  4 of 11,053 register clock pins over 150 ps at typical (167 ps)
routing, lvs, drc       pass: no open or short, and the kit's DRC deck finds nothing in the GDS, so the router's 817 markers are not in the layout
antenna, ir, power      pass (IR drop 0.05% on each rail)
everything else         pass, as listed in the README; verdict SIGNOFF FAIL (26 passed), since slack failed only on run 010's pending row and clocks had no row
======================  ==============================================================

Power on the sustained workload is 183.5 mW, cell area 725,902 um2.

Own checks on the final database: the floorplan check passes 8 of 8, the clock tree passes at every corner (dec_clk mean insertion 3.575 ns aged, skew 0.574 ns aged, 0.304 ns tt, 0.206 ns ff), the wire stubs, the scan shift through all 40 chains and the four-state simulation pass. The trunk report fails (1,150 of 3,872 trunk nets with met1 or met2 wire away from their pins) and the peer-reset check fails (65 endpoints, R14). Every fault test fails on its damaged input.
