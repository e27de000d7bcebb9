# ldpc_decoder

A layered offset min-sum LDPC decoder for the IEEE 802.11 LDPC codes (lifting factors 27, 54 and 81, codewords up to 1,944 bits), built as one flat block on sky130hd for the chip's V2X demodulator. The RV32 control core drives it with custom instructions (one per block edge), LLRs stream in from the demapper, hard decisions stream out, and an AHB-Lite register file on the fabric clock holds configuration, status and counters. It has 27 check-node lanes around a 22-entry soft-value register file, six 256x32 posterior SRAMs and four 512x32 message SRAMs, runs dec_clk at 78 MHz and is signed off at an aged slow corner (ss, 1.60 V, 100 C, every delay and transition raised 6%).

![routed layout](runs/layout.png)

The block is **not signed off**. The last signed-off run is run 015 (`runs/015_bridge_handshake_layout.rst`): `make layout` from an empty build folder at 12 threads with the RTL of `1873086` and the flow of `611a3d4`, judged by a whole `signoff run --record` (`runs/signoff.csv`) and by the project's own checks. Its verdict was SIGNOFF FAIL with 26 checks passed, among them slack (setup and hold in both modes at every corner), DRC of the GDS, LVS, routing, equiv, gatesim, crossings, power and IR. Electrical (130 slew pins on 4 long nets, worst 1.787 ns) and antenna (3 nets) were open on their rows, and among the project's own checks the trunk report failed. The targets table gives runs 014 and 015.

Run 016 (`runs/016_trunks_first.rst`), with the same RTL and the flow of `c1417b9`, is in progress. It routes the clock trunk nets first and alone on met3 and met4 and fixes their wires, repairs and routes on one global route with the trunk rule, and cuts every net at 600 um. So far: after the route stage's repair the route that gives the guides has 5 slew misses and +0.037 ns (run 015: 222 and -0.261 ns); after the first detailed route the trunk report lists 1,930 exceptions on 304 trunk nets (run 015: 2,906 on 1,130); the first start of the antenna stage left 49 slew pins, worst 1.07 ns (run 015: 455 pins, worst above 2 ns), but the router had dropped the fixed wires of three trunk nets. A second start, which routes such nets again, found that the router does not route those three either, and stopped; the run stands at its first detailed route until that is found.

RTL freeze: the RTL (`rtl/`) was frozen at `b7a9c1e`. It changed once since, at `fa7ced4`, for findings R13, R15 and R16 of a second review (`doc/design_review.rst`): the lifting factor is kept with each codeword buffer, hresetn resets the AHB slave directly, and an assertion checks that no pending bit outlives a codeword. It changed for the slack reports of runs 011 and 012 (`runs/012_write_back_select.rst`), with the cycle behaviour kept: the register file is read through a one-hot select register, and the lanes' changed flags are registered before their OR (both in `c066996`). It changed last at `1873086` for review finding R14: the register bridge has a reset handshake, and the decoder reset reaches the hclk side only through a synchronizer (`doc/interface.rst`). Run 015 is the first layout with it. Later RTL changes need a reason from a report, a review finding or a failing test.

## Targets

| target | specification | run 014 (`c066996`, flow `e3a7233`) | run 015 (`1873086`, flow `611a3d4`) | from |
|---|---|---|---|---|
| Throughput, Z = 81, rate 1/2, 8 iterations | 3,000 cycles a codeword | 2,478 | 2,478 | sign-off, bench |
| dec_clk setup, aged corner | 12.82 ns | WNS +0.025 ns (func), +8.069 ns (shift) | WNS +0.028 ns (func), +6.962 ns (shift) | sign-off, slack |
| Hold | 50 ps uncertainty | WNS +0.090 ns at ff | WNS +0.098 ns at ff | sign-off, slack |
| dec_clk insertion delay, aged | 3.5 ns mean, within 0.175 ns | 3.575 ns | 3.565 ns | `check_clock_tree.tcl` on the final database |
| Skew | 0.6 ns | 0.553 ns aged, 0.299 ns tt, 0.206 ns ff | 0.490 ns aged, 0.239 ns tt, 0.156 ns ff | `check_clock_tree.tcl` |
| Trunk rule | no exception | every clock net in one piece; 3,216 exceptions on 1,127 of 3,826 trunk nets | every clock net in one piece; 3,249 exceptions on 1,172 of 3,763 trunk nets | `check_clock_trunks.py` |
| Clock-pin slew at typical | sign-off's 150 ps | 154 ps, 4 of 11,053 pins over | 139 ps, none over | sign-off, clocks |
| Starting utilization | 45% | 45.1% | 45.1% | `check_floorplan.py` |
| Global-route overflow | 0 | 0 | 0 | route stage |
| Detailed-route markers | 0 | router's count 643 after the ECO | 0 after each of the ECO's routes | ECO log; sign-off's routing and LVS checks find no open or short |
| DRC of the GDS | 0 | 0 | 0 | sign-off, drc |
| Antenna rule | no violation | 2 nets over | 3 nets over | sign-off, antenna |
| Max transition | 1.0 ns data, 0.5 ns clock | 63 pins on 7 nets over at the aged corner (worst 2.121 ns) | 130 pins on 4 nets over at the aged corner, 1 at tt (worst 1.787 ns) | sign-off, electrical |
| SRAM pin load | the macro's limit | message SRAM 0 dout1[7] 49.23 fF over 27.56 fF | none over | sign-off, electrical |
| Cells | about 37,000 (estimate) | 52,910 after synthesis; 730,260 um2 routed | 53,065 after synthesis; 731,810 um2 routed | synthesis and sign-off |
| Power, sustained workload | (none) | 183.4 mW | 183.2 mW | sign-off, power |
| Static IR drop | 2% per rail | 0.05% (0.84 mV) on VPWR and VGND | 0.05% (0.84 mV) on VPWR and VGND | sign-off, ir |

## Status

Closed:
- Specification, interface, review table, reference model and the searched firmware schedule (2,474 cycles a codeword in the model).
- Full RTL and the self-checking testbench, 12 runs; mutants and coverage in CI. RTL at `1873086`.
- Register-file entry 21: the case `full_pass` uses the IEEE 802.11 rate 5/6 code at Z = 27, whose four block rows have degree 22, so every pass holds RF_DEPTH row-cycles. The bench plays it in its `split` run.
- Hold repair no longer puts delay cells on paths from the scan controls (four sat between scan_mode and the reset muxes in run 015): no mode times a path from them, so the flow gives them no minimum input delay (`runs/016_trunks_first.rst`). Run 016 is the first layout with it.
- Mutant survivors 92 (`u_loader.drain` stuck at 1 in the stage write) and 90 of earlier draws (`u_issue.issue_next` stuck at 1 in the message read enable) are proved equivalent by induction with SymbiYosys and Yosys's equivalence passes (`make mutant-proofs`). Each proof rejects a port-visible change in the same logic (`make mutant-proofs-fault`).
- Review finding R14: `make peer-reset-paths` finds every path from each domain's reset into the other domain ending at a synchronizer's first stage, on the synthesized netlist of `1873086` (65 endpoints before), and fails on a netlist with one synchronizer stage left out (`make peer-reset-paths-fault`). The bench checks the bridge's reset handshake (both resets together, a second decoder reset during the handshake, accesses as BRIDGE clears and in the first hclk cycles after hresetn); `signoff run --only crossings` passes on that synthesized netlist.
- The flow from synthesis to a final database, GDS, netlist, abstract, parasitics and timing view of the full design (`make layout`, about 4 hours at 12 threads in run 015): all ten SRAMs upright, repair on global-route parasitics before the detailed route, global routing without overflow, every clock net in one piece after each stage that routes again, the trunk nets routed first on met3 and met4 with fixed wires (since `4321fc2`), and the ECO stage's skew and insertion trims, clock gate copies for slow leaves, port buffers and buffers at the driver of nets still over their limits, with the clock nets' one-point wires drawn.
- In run 015's sign-off these checks pass: lock, design, size, structure, bench (16 items), equiv, coverage, crossings, placement, grid, parasitics, slack (setup and hold in both modes at every corner), corners, gatesim (24 of 24), mutants, power (183.2 mW), exceptions, constrained, sdc, macros, rtl, routing, IR, LVS, DRC of the GDS and goals. `clocks` has no item over its limit (worst clock pin 139 ps at typical); it failed only on its stale pending row, now removed.
- The project's own checks on run 015's final database: floorplan and scan targets (8 of 8), insertion delay and skew at each corner, drawn wire stubs, the scan shift through all 40 chains of the routed netlist, the four-state reset simulation and the peer-reset check. Each own check fails on its damaged input (`make own-faults`, run 015).

Open (each miss of sign-off or of an own check is a row in `signoff/pending`):
- Electrical: in run 015, 130 pins on 4 nets over the slew limit at the aged corner, worst post SRAM 0 addr0[6] at 1.787 ns, on long address nets that a buffer at the driver could not mend. Run 016 cuts every net at 600 um in each repair (the length is derived in `doc/specification.rst`) and repairs on the route that gives the guides; its first antenna stage left 49 pins over, worst 1.07 ns, before the ECO.
- Antenna rule: 3 nets over the ratio after the ECO's two antenna rounds in run 015 (2 in run 014, none in run 013). The ECO's antenna rounds now go on while the count falls, up to four.
- The trunk rule: every clock net is in one piece, but run 015's trunk report lists 3,249 exceptions on 1,172 of 3,763 trunk nets (earlier records called the line count a net count), nearly all short hops of 5 to 20 um on met1 and met2 between pins of the tree's lowest levels and the delay cells ahead of the leaf drivers. Routed alone, with every layer, the trunks keep 88% of them, so the router's own choice is the cause (diagnosis in `runs/016_trunks_first.rst`). Run 016 is the first of the attempts at it.
- The global route with the trunk rule detoured signal nets round the trunks in run 015 (222 slew misses on the guides' route against 11 on the repair's); run 016 repairs on the same route that gives the guides.

## Use

The tools come with the machine: Yosys with read_slang, SymbiYosys with Yices, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the project's sign-off command `signoff`, which judges every result and is needed for `make ci` and `make signoff`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, testbench and mutants; the model's self-check; the mutant proofs; the flow through global placement; `signoff --early` on that database; the floorplan and scan check |
| `make place` | synthesis, floorplan, power grid and placement into `build/flow/` |
| `make layout` | clock tree, routing, ECO, the final database, GDS, netlist, parasitics and timing model |
| `make handoff RUN=017` | the chip's copy of every view in `build/handoff/`, with a manifest naming the run and commit (`doc/integration.rst`) |
| `make signoff` | every stage from a clean checkout, the sign-off command and the project's own checks |
| `make own-checks` | the project's own checks on the final database; every check runs, and those that fail are named |
| `make own-faults` | each own check on a damaged input, where it must fail |
| `make check-abstract` | the hand-off abstract has every pin, VPWR and VGND on met5 and nothing below met5 in the keep-out; `make check-abstract-fault` shows it failing on a damaged copy |
| `make integration-tables` | the pin map, port timing and clock tables of `doc/integration.rst`, written to `doc/integration_tables.rst` from the hand-off's abstract and timing model and the clock-tree reports; `make integration-tables-fault` shows the script stopping on damaged inputs |
| `make mutant-proofs` | equivalence proofs of the mutant survivors that no stimulus can catch |
| `make mutant-proofs-fault` | the same proofs on port-visible changes, which each must reject |

`build/` is where every result goes, and it is never committed.

## Documents

- `doc/specification.rst`: function, instructions, pipeline, early stop, resets and clocks
- `doc/interface.rst`: ports, registers and the order at shared resources
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: the review findings and what covers each
- `doc/schedule.rst`: the firmware schedule and the offset study
- `runs/`: the run table and a record of each run that decided something
