Run 015: the bridge reset handshake in a layout
===============================================

Run 015 builds the RTL of ``1873086`` (review finding R14, the register bridge's reset handshake) with ``make layout`` from an empty build folder at 12 threads. The run started from ``fd014d1``, and its checkout moved to ``611a3d4`` during placement. The two commits differ only in the route script (one report line) and the ECO script, so every stage ran the content of ``611a3d4``. Probes beside it used 2 to 3 threads and wrote nothing into the run's build folder.

Synthesis to the clock tree
---------------------------

Synthesis gives 53,065 cells (11,054 flip-flops, 424,318 um2 of cells), 155 more than run 014 for the handshake. The floorplan repeats run 014's outline (2,924.22 x 2,249.44 um, 45% starting utilization) and the scan stitch gives 39 chains of 282 on dec_clk and one of 56 on hclk. After placement the aged corner reads +0.653 ns setup, and after the tree +0.202 ns setup, +0.094 ns hold at ff and a dec_clk mean latency of 3.540 ns.

Route stage
-----------

From ``6_route_repair.txt``::

    before repair: setup -0.587 ns, slew violations 176
    after repair: setup -0.002 ns, slew violations 11
    on the guides' global route: setup -0.261 ns, slew violations 222

The last line is new in ``611a3d4``. The repair works on a global route made without the trunk rule (since ``e3a7233``), and the guides come from a fresh global route with it. On that second route the same netlist has 222 slew misses and -0.261 ns, so the trunk rule's detours, which run 014's electrical misses showed on single nets, are seen over the whole design before the detailed route. A probe repaired once more on the guides' route: ``repair_design`` stopped with EST-0104 (inconsistent parasitics state), since the route was not opened for incremental change, and an incremental route with the trunk rule is what stopped run 014 with GRT-0228. Both routes had no overflow. The antenna repair on the route without the rule found 1,625 violations and inserted diodes and 630 jumpers in five iterations. The first detailed route ended with 0 markers after 10 passes.

The route stage's log was lost after the run: a ``make own-checks`` started while the route stage's content stamp still held the script of ``fd014d1`` began the route stage again and was stopped within its first minute, before it wrote any database, but it had opened the log afresh. The figures above were read from the log during the run; the stamps of the route and ECO stages now hold the content of ``611a3d4``, which those stages ran.

Antenna stage
-------------

The first antenna round found 463 nets over the ratio after the first detailed route and left 21; the second left 8 (one of them a clock trunk net, ``dec_clk_trunk_9_92_net``). Each detailed route ended at 0 markers. After extraction the aged corner reads -0.237 ns setup (TNS -1.433 ns) and hold +0.086 ns at ff. The stage's own report lists 455 pins over the slew limit on 50 nets. Measured in the stage's DEF as in run 014, 12 of the 50 nets run more than twice their pins' half perimeter (the worst 2,009 um for 490 um).

ECO stage
---------

From ``7_eco.txt``::

    before | ss_100C_1v60_aged setup -0.237 hold 0.469 | ff_n40C_1v95 setup 2.112 hold 0.086
    clock gate split u_lanes.group\[0\].slot\[2\].u_gate.u_cell_5: 0.255 ns at ss_100C_1v60_aged, 2 of 4 registers to its copy
    clock gate split u_lanes.u_regfile.entry\[3\].group\[0\].u_gate.u_cell_26: 0.308 ns at ss_100C_1v60_aged, 1 of 2 registers to its copy
    dec_clk skew trim: latest sink 3.698 ns, 1 leaf drivers delayed
    dec_clk trim sky130_fd_sc_hd__clkbuf_2: mean 3.388 to 3.534 ns
    port buffers added: 64
    routed-wire repair: 13 nets buffered at the driver
    cells added: 123, nets rerouted: 457
    antenna round 1: nets over the ratio 18 before, 4 after
    antenna round 2: nets over the ratio 4 before, 3 after
    after | ss_100C_1v60_aged setup 0.031 hold 0.522 | ff_n40C_1v95 setup 2.108 hold 0.099

The repair (``repair_design`` on the extracted parasitics) found 107 slew and 5 load misses, resized 73 cells and inserted 25 buffers; 13 nets still missed after it and got a buffer at the driver: 6 detours of 2.7 to 4.1 times their half perimeter, one net routed 1.7 times its 505 um, 3 long nets of 1,280 to 1,320 um to the SRAMs carrying 13 to 44 diodes, and 3 SRAM read pins over their load limit. Setup repair resized 6 cells and hold repair inserted 17 buffers. The detailed route met no DRT-1231 this time, and each of its three routes ended at 0 markers.

After the ECO's extraction the stage's report lists 130 pins over the slew limit on 4 nets, none a detour (at most 1.3 times the half perimeter): three are the address nets addr0[3], addr0[6] and addr0[7] that post SRAMs 0 and 1 share (1,280 to 1,320 um half perimeter, about 1,600 um routed), the fourth a 1,104 um net to ``_64833_/A1``. The worst pins are post SRAM 0 addr0[6] at 1.79 ns, post SRAM 1 addr0[6] at 1.55 ns and post SRAM 0 addr0[7] at 1.47 ns; the rest are the nets' antenna diodes (24 to 65 a net). The routed-wire repair had buffered the three address nets at the driver, and a buffer there does not cut the resistance of a 1,600 um wire, which sets the slew. No pin is over its load limit. Three nets are over the antenna ratio (net21067, net21150 at ``_65179_/A2``, net22464 at message SRAM 0 addr1[0] on met4).

Sign-off
--------

A whole ``signoff run --record -j 12`` on run 015's final database and GDS gave SIGNOFF FAIL with 26 checks passed, among them slack (setup +0.028 ns at the aged corner in func, from ``lane_msg[12]_reg`` into a lane's minima state, +6.962 ns in shift; hold +0.098 ns at ff), DRC of the GDS (236 rules, 0 markers, density not checked), LVS, routing, rtl, equiv, gatesim (24 of 24), crossings, bench (throughput 2,478 cycles a codeword), power (183.2 mW) and IR (0.046% on VPWR, 0.047% on VGND). Every register clock pin is within 150 ps at typical (worst 139.43 ps), so ``clocks`` failed only because its pending row had nothing left under it; the row is removed. Open on their rows: electrical (130 slew pins at the aged corner and 1 at tt, worst post SRAM 0 addr0[6] at 1.787 ns; no load over its limit) and antenna (the 3 nets above). ``runs/signoff.csv`` holds this run's figures.

The project's own checks on the final database (``make own-checks FLOW_THREADS=3``): floorplan 8 of 8, clock tree (dec_clk mean insertion 3.565 ns; skew 0.490 ns aged, 0.239 ns tt, 0.156 ns ff), wire stubs, the scan shift through all 40 chains (11,054 scan flip-flops), the four-state simulation and the peer-reset check (on the routed netlist, with the R14 handshake) pass. The trunk report fails: 3,249 of 3,763 trunk nets have met1 or met2 wire away from their pins. ``make own-faults`` passed: each own check failed on its damaged input.

Next
----

The four slew nets need repeaters along the wire, not a buffer at the driver. A probe on run 015's tree database ran the route stage's repair with ``-max_wire_length 600``: it inserted 1,155 buffers in 1,053 nets and ended at +0.009 ns with 12 slew misses on the route without the trunk rule (-0.002 ns and 11 without the limit), and the guides' route then read -0.274 ns with 248 misses (-0.261 ns and 222). The limit splits the long SRAM nets but does nothing for the trunk rule's detours, so it was not taken into the flow on this figure alone; the detailed route and extraction would show whether the SRAM address nets close. The trunk-rule detours of the guides' global route remain: a second repair on that route needs an incremental route with the trunk rule, which stopped run 014 with GRT-0228.
