# ldpc_decoder

A layered offset min-sum LDPC decoder for the IEEE 802.11 LDPC codes (lifting factors 27, 54 and 81, codewords up to 1,944 bits), built as one flat block on sky130hd for the chip's V2X demodulator. The RV32 control core drives it with custom instructions (one per block edge), LLRs stream in from the demapper, hard decisions stream out, and an AHB-Lite register file on the fabric clock holds configuration, status and counters. It has 27 check-node lanes around a 22-entry soft-value register file, six 256x32 posterior SRAMs and four 512x32 message SRAMs, runs dec_clk at 78 MHz and is signed off at an aged slow corner (ss, 1.60 V, 100 C, every delay and transition raised 6%).

![routed layout](runs/layout.png)

The block is **not signed off**. The latest run judged by sign-off is run 017 (`runs/017_tree_and_kept_trunks.rst`): `make layout` from an empty build folder at 12 threads with the RTL of `1873086`, the tree and route stages of `1738ba8`, and the ECO's second pass, finishing stage and hand-off of the flow committed with its record. Its `signoff run --record` (`runs/signoff.csv`) gave SIGNOFF FAIL with 25 checks passed, among them slack (setup +0.050 ns at the aged corner, hold +0.098 ns, both modes, every corner), LVS, equiv, gatesim, crossings, clocks, power and IR, and no net over the antenna ratio (that check failed only on a pending row that the run had read before its removal). Failed: routing and DRC of the GDS, with 42 and 44 met3 spacing violations between the fixed clock trunk wires and signal nets, which the router did not see. Open on its row: electrical, 4 pins on one net at 1.34 ns. Among the project's own checks only the trunk report fails, with 1,416 exceptions on 315 of 3,757 trunk nets (run 015: 3,249 on 1,172). The targets table gives runs 015 and 017. Run 017's figures come from commit `8499ae3`, whose flow made its ECO's second pass, finishing stage and hand-off.

RTL freeze: the RTL (`rtl/`) was frozen at `b7a9c1e`. It changed once since, at `fa7ced4`, for findings R13, R15 and R16 of a second review (`doc/design_review.rst`): the lifting factor is kept with each codeword buffer, hresetn resets the AHB slave directly, and an assertion checks that no pending bit outlives a codeword. It changed for the slack reports of runs 011 and 012 (`runs/012_write_back_select.rst`), with the cycle behaviour kept: the register file is read through a one-hot select register, and the lanes' changed flags are registered before their OR (both in `c066996`). It changed last at `1873086` for review finding R14: the register bridge has a reset handshake, and the decoder reset reaches the hclk side only through a synchronizer (`doc/interface.rst`). Run 015 is the first layout with it. Later RTL changes need a reason from a report, a review finding or a failing test.

## Targets

| target | specification | run 015 (`1873086`, flow `611a3d4`) | run 017 (`1873086`, flow of its record) | from |
|---|---|---|---|---|
| Throughput, Z = 81, rate 1/2, 8 iterations | 3,000 cycles a codeword | 2,478 | 2,478 | sign-off, bench |
| dec_clk setup, aged corner | 12.82 ns | WNS +0.028 ns (func), +6.962 ns (shift) | WNS +0.050 ns | sign-off, slack |
| Hold | 50 ps uncertainty | WNS +0.098 ns at ff | WNS +0.098 ns | sign-off, slack |
| dec_clk insertion delay, aged | 3.5 ns mean, within 0.175 ns | 3.565 ns | 3.492 ns | `check_clock_tree.tcl` on the final database |
| Skew | 0.6 ns | 0.490 ns aged, 0.239 ns tt, 0.156 ns ff | 0.546 ns aged, 0.299 ns tt, 0.203 ns ff | `check_clock_tree.tcl` |
| Trunk rule | no exception | every clock net in one piece; 3,249 exceptions on 1,172 of 3,763 trunk nets | every clock net in one piece; 1,416 exceptions on 315 of 3,757 trunk nets | `check_clock_trunks.py` |
| Clock-pin slew at typical | sign-off's 150 ps | 139 ps, none over | none over | sign-off, clocks |
| Starting utilization | 45% | 45.1% | 45.1% | `check_floorplan.py` |
| Global-route overflow | 0 | 0 | 0 | route stage |
| Detailed-route markers | 0 | 0 after each of the ECO's routes | router's count 0 after each route; sign-off's routing check 42 met3 spacing | ECO log; sign-off, routing |
| DRC of the GDS | 0 | 0 | 44 (m3.2, trunk wire to signal wire) | sign-off, drc |
| Antenna rule | no violation | 3 nets over | none | sign-off, antenna |
| Max transition | 1.0 ns data, 0.5 ns clock | 130 pins on 4 nets over at the aged corner, 1 at tt (worst 1.787 ns) | 4 pins on 1 net over at the aged corner (1.34 ns) | sign-off, electrical |
| Cells | about 37,000 (estimate) | 53,065 after synthesis; 731,810 um2 routed | 53,065 after synthesis; 749,703 um2 routed | synthesis and sign-off |
| Power, sustained workload | (none) | 183.2 mW | 186.2 mW | sign-off, power |
| Static IR drop | 2% per rail | 0.05% (0.84 mV) on VPWR and VGND | passes | sign-off, ir |

## Status

Closed:
- Specification, interface, review table, reference model and the searched firmware schedule (2,474 cycles a codeword in the model).
- Full RTL and the self-checking testbench, 12 runs; mutants and coverage in CI. RTL at `1873086`.
- Register-file entry 21: the case `full_pass` uses the IEEE 802.11 rate 5/6 code at Z = 27, whose four block rows have degree 22, so every pass holds RF_DEPTH row-cycles. The bench plays it in its `split` run.
- Hold repair no longer puts delay cells on paths from the scan controls (four sat between scan_mode and the reset muxes in run 015): no mode times a path from them, so the flow gives them no minimum input delay (`runs/016_trunks_first.rst`). Run 016 is the first layout with it.
- Mutant survivors 92 (`u_loader.drain` stuck at 1 in the stage write) and 90 of earlier draws (`u_issue.issue_next` stuck at 1 in the message read enable) are proved equivalent by induction with SymbiYosys and Yosys's equivalence passes (`make mutant-proofs`). Each proof rejects a port-visible change in the same logic (`make mutant-proofs-fault`).
- Review finding R14: `make peer-reset-paths` finds every path from each domain's reset into the other domain ending at a synchronizer's first stage, on the synthesized netlist of `1873086` (65 endpoints before), and fails on a netlist with one synchronizer stage left out (`make peer-reset-paths-fault`). The bench checks the bridge's reset handshake (both resets together, a second decoder reset during the handshake, accesses as BRIDGE clears and in the first hclk cycles after hresetn); `signoff run --only crossings` passes on that synthesized netlist.
- The flow from synthesis to a final database, GDS, netlist, parasitics and timing view of the full design (`make layout`, about 3 hours at 12 threads in run 017): all ten SRAMs upright, repair on the global route with the trunk rule that also gives the guides, every net cut at 600 um, global routing without overflow, the trunk nets routed first on met3 and met4 with fixed wires that the later routes keep (the global router's antenna repair destroys some, and they are put back, `runs/016_trunks_first.rst`), every clock net in one piece after each stage that routes again, and an ECO in two passes with skew and insertion trims, clock gate copies, port buffers and repair on the routed parasitics.
- Hand-off: `make handoff RUN=017` builds GDS, an abstract with the keep-out open below met5, the aged timing model, both netlists, SPEF at three corners and the SDC of each mode with a manifest; `doc/integration.rst` with tables generated from those views (`make integration-tables`).
- Slack, antenna and the long-net slew misses are closed in run 017: setup +0.050 ns and hold +0.098 ns in sign-off, no net over the antenna ratio (run 015: 3), and the slew misses of run 015's long address nets are gone.
- In run 017's sign-off these checks pass: lock, design, size, structure, bench (16 items), equiv, coverage, crossings, placement, grid, parasitics, slack, corners, gatesim (24 of 24), mutants, power (186.2 mW), exceptions, constrained, sdc, macros, rtl, clocks, IR, LVS and goals.
- The project's own checks on run 017's final database: floorplan and scan targets (8 of 8), insertion delay (offset -0.008 ns) and skew at each corner, drawn wire stubs, the scan shift through all 40 chains of the routed netlist, the four-state reset simulation, the peer-reset check and the hand-off abstract. Each own check fails on its damaged input (`make own-faults` on run 017's final database).

Open (each miss of sign-off or of an own check is a row in `signoff/pending`):
- Routing and DRC: 42 met3 spacing violations in sign-off's routing check and 44 of rule m3.2 in the GDS, each between a fixed trunk wire and a signal wire. The router counted none. The likely cause, read in the router's source and not yet confirmed, is that it takes a fixed wire from the database at the layer's minimum width, without the trunk rule's double width. Run 015, whose trunk wires were laid again in every route, had none.
- Electrical: 4 pins on one net at 1.34 ns, the output of a buffer that the ECO's second pass added and timed without its wire (run 015: 130 pins on 4 nets, worst 1.787 ns).
- The trunk rule: every clock net is in one piece, but run 017's trunk report lists 1,416 exceptions on 315 of 3,757 trunk nets (run 015: 3,249 on 1,172), short met1 and met2 hops on the trunk nets that the trunk-first route left with a marker. Three attempts are recorded (`runs/017_tree_and_kept_trunks.rst`): trunks routed first and fixed (runs 016 and 017), a tree with a quarter fewer delay cells (no gain in a probe), and the trunk nets that lie wholly within the pin-access reach left to the detailed route (a probe: 572 markers on the trunk route against 1,022, and 1,285 exceptions on 221 nets after the first detailed route against 1,930 on 304). The best final figure is run 017's.
- Release 1.0 is not made, since the design is not signed off. The hand-off views of run 017 are built from its final database, which is not signed off.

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
