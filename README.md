# ldpc_decoder

A layered offset min-sum LDPC decoder for the IEEE 802.11 LDPC codes (lifting factors 27, 54 and 81, codewords up to 1,944 bits), built as one flat block on sky130hd for the chip's V2X demodulator. The RV32 control core drives it with custom instructions (one per block edge), LLRs stream in from the demapper, hard decisions stream out, and an AHB-Lite register file on the fabric clock holds configuration, status and counters. It has 27 check-node lanes around a 22-entry soft-value register file, six 256x32 posterior SRAMs and four 512x32 message SRAMs, runs dec_clk at 78 MHz and is timed for sign-off at an aged slow corner (ss, 1.60 V, 100 C, every delay and transition raised 6%).

![routed layout](runs/layout.png)

The present RTL (`05d54c4`) is laid out by run 022 (`runs/022_route_plan.rst`, picture above from its antenna stage), with the flow of `079d69f`: `make layout` at 12 threads in a build folder whose stages up to the clock tree were run 021's and unchanged by content, then `make signoff SIGNOFF_ARGS="--record -j 12"` and `make handoff RUN=022` on commit `af8f2dd`. The sign-off command gives **SIGNOFF OPEN** (28 checks passed, the slack check open on its pending row; `runs/signoff.csv`), and `make own-faults` passes. The block is **not signed off**. The path from iss_instr[12] and [13] to iss_ready, which the repaired issue port forms in the same cycle, misses setup at the aged corner once the port buffers are in (-0.190 ns, the only failing endpoint of 51,711), and the project's trunk report and trunk spacing check still list exceptions. All three stand in `signoff/pending`.

Release 1.0 (tag `v1.0`) was built by run 019 (`runs/019_release.rst`) from `8e21247` with the RTL of `1873086`, before the issue port was repaired. It too was not signed off (trunk report), and its hand-off views are of that older RTL.

RTL freeze: the RTL (`rtl/`) was frozen at `b7a9c1e`. It changed once since, at `fa7ced4`, for findings R13, R15 and R16 of a second review (`doc/design_review.rst`): the lifting factor is kept with each codeword buffer, hresetn resets the AHB slave directly, and an assertion checks that no pending bit outlives a codeword. It changed for the slack reports of runs 011 and 012 (`runs/012_write_back_select.rst`), with the cycle behaviour kept: the register file is read through a one-hot select register, and the lanes' changed flags are registered before their OR (both in `c066996`). It changed at `1873086` for review finding R14: the register bridge has a reset handshake, and the decoder reset reaches the hclk side only through a synchronizer (`doc/interface.rst`). It changed last at `c2546e1` and `05d54c4` for three faults found by directed tests at the ports, each now a bench test that fails on the earlier RTL: a START that opens a codeword waits at the port until its buffer is full, a FINISH waits only while a result is owed, iss_ready is formed in the same cycle from funct3 bits 0 and 1, and each buffer keeps the offset taken with its codeword's first beat (`doc/specification.rst`, `doc/interface.rst`). Run 022 is the first layout with it. Review findings R19 to R28 of a third review followed, with changes to the documents only. Later RTL changes need a reason from a report, a review finding or a failing test.

## Targets

Figures of run 022 (RTL `05d54c4`, flow of `079d69f`, sign-off on `af8f2dd`) and, for comparison, of run 019, the release run (commit `8e21247`, RTL `1873086`).

| target | specification | run 022 (present RTL) | run 019 (release 1.0) | from |
|---|---|---|---|---|
| Throughput, Z = 81, rate 1/2, 8 iterations | 3,000 cycles a codeword | 2,478 | 2,478 | sign-off, bench |
| dec_clk setup, aged corner | 12.82 ns | **WNS -0.190 ns** on iss_instr[12] to iss_ready; registers +0.054 ns | WNS +0.051 ns | sign-off, slack |
| Hold | 50 ps uncertainty | WNS +0.098 ns | WNS +0.097 ns | sign-off, slack |
| dec_clk insertion delay, aged | 3.5 ns mean, within 0.175 ns | 3.543 ns | 3.470 ns | `check_clock_tree.tcl` on the final database |
| Skew | 0.6 ns | 0.549 ns aged, 0.272 ns tt, 0.188 ns ff | 0.547 ns aged, 0.271 ns tt, 0.187 ns ff | `check_clock_tree.tcl` |
| Trunk rule | no exception | **521 exceptions on 154 of 4,458 trunk nets**; every clock net in one piece | 938 on 226 of 3,756 | `check_clock_trunks.py` |
| Trunk double spacing | 0.6 um on met3 and met4 | **202 places on 170 trunk nets**, 140 of them corner to corner | 120 on 107, 91 corner to corner (checked after the release) | `check_trunk_spacing.py` |
| Max transition | 1.0 ns data, 0.5 ns clock | none over at any corner (worst data 0.850 ns aged) | none over (worst data 0.814 ns aged) | sign-off, electrical |
| Clock-pin slew at typical | sign-off's 150 ps | 135 ps | 136 ps | sign-off, clocks |
| Starting utilization | 45% | 45.0% | 45.1% | `check_floorplan.py` |
| Global-route overflow | 0 | 0 | 0 | route stage |
| Detailed-route markers | 0 | 0 after each ECO pass; routing check clean | 0; routing check clean | ECO log; sign-off, routing |
| DRC of the GDS | 0 | 0 | 0 | sign-off, drc |
| Antenna rule | no violation | none | none | sign-off, antenna |
| Static IR drop | 2% per rail | 0.047% (0.84 mV) on each rail | 0.047% (0.84 mV) | sign-off, ir |
| Cells | about 37,000 (estimate) | 53,498 after synthesis; 761,440 um2 routed | 53,065; 749,374 um2 | synthesis and sign-off |
| Power, sustained workload | (none) | 192.0 mW | 186.0 mW | sign-off, power |

## Status

Closed:
- Specification, interface, review table, reference model and the searched firmware schedule (2,474 cycles a codeword in the model).
- Full RTL and the self-checking testbench, 12 runs; mutants and coverage in CI. RTL at `05d54c4`. The bench's runs `mixed_z`, `offset0` and `split` also play the tests of the repaired issue port and offset (`start_before_load`, `start_after_unload`, `offset_hold`, `issue_rate`), each of which fails on the RTL of `1873086`.
- Register-file entry 21: the case `full_pass` uses the IEEE 802.11 rate 5/6 code at Z = 27, whose four block rows have degree 22, so every pass holds RF_DEPTH row-cycles. The bench plays it in its `split` run.
- Hold repair puts no delay cells on paths from the scan controls: no mode times a path from them, so the flow gives them no minimum input delay (`runs/016_trunks_first.rst`).
- Mutant survivors 92 (`u_loader.drain` stuck at 1 in the stage write) and 90 of earlier draws (`u_issue.issue_next` stuck at 1 in the message read enable) are proved equivalent by induction with SymbiYosys and Yosys's equivalence passes (`make mutant-proofs`). Each proof rejects a port-visible change in the same logic (`make mutant-proofs-fault`).
- Review finding R14: `make peer-reset-paths` finds every path from each domain's reset into the other domain ending at a synchronizer's first stage, and fails on a netlist with one synchronizer stage left out (`make peer-reset-paths-fault`); both pass on the synthesized netlist of `05d54c4`. The bench checks the bridge's reset handshake.
- The flow from synthesis to a final database, GDS, netlist, parasitics and timing view of the full design (`make layout`; in run 022 the stages from the diodes to the final database took 3.6 hours at 12 threads, one ECO restart included): all ten SRAMs upright, a global route that plans the trunks without their rule and gives the repair and the guides (`runs/022_route_plan.rst`), every net cut at 600 um, the trunk nets drawn first and alone on met3 and met4 with the full rule and fixed, the trunk nets left with a marker routed once more with met2 for pin access, every clock net in one piece after each stage that routes again, an ECO in two passes with skew and insertion trims, clock gate copies, port buffers and repair on the routed parasitics, and a last route of the nets that the ECO leaves with a marker.
- Run 022 (present RTL): every check of the sign-off command but slack passes (28 checks: slack at every other endpoint in both modes and corners, electrical, antenna, routing, DRC and LVS of the GDS, IR drop, power, equivalence, gate-level simulation, mutants, coverage, crossings and the rest).
- Hand-off of run 022: `make handoff RUN=022` builds GDS, an abstract with the keep-out open below met5, the aged timing model, both netlists, SPEF at three corners and the SDC of each mode with a manifest; `doc/integration_tables.rst` is generated from those views (`make integration-tables`, which now also tables combinational arcs) and `make integration-tables-fault` passes.
- The project's own checks on run 022's final database, apart from the two trunk checks: floorplan and scan targets, insertion delay (offset +0.043 ns) and skew at each corner, drawn wire stubs, the scan shift through all 40 chains of the routed netlist, the four-state reset simulation, the peer-reset check and the hand-off abstract. Each own check fails on its damaged input (`make own-faults`).

Open (each miss of sign-off or of an own check is a row in `signoff/pending`):
- The issue port's combinational path. The repaired port forms iss_ready in the same cycle from iss_instr[12] and [13], which leaves the path 0.82 ns between the two 5.8 ns issue budgets. With the port buffers that every switching port needs, it misses by 0.190 ns at the aged corner after the ECO (input buffer 0.23 ns, three gates 0.48 ns, output buffer 0.24 ns); a probe of every cell size on the path reached -0.310 ns on the first ECO pass's database, and one with the three gates merged into a single a221oi was slower still (-0.398 ns at best against -0.224 ns for the three gates on the same placement estimates). The rule does not fit the budgets (`runs/022_route_plan.rst`, review row R29 in `doc/design_review.rst`). Meeting it needs a change to the interface (a budget for this arc) or to the port's rule, which the documents do not yet make.
- The trunk rule: every clock net is in one piece, but the trunk report lists 521 exceptions on 154 of 4,458 trunk nets in run 022 (run 020: 546 on 214; release: 938 on 226). They are met1 and met2 hops beyond the 5 um pin-access reach, on trunk nets whose stacked vias at clock cells placed side by side can't keep the double spacing in the trunk-only route. Five attempts are recorded (`runs/017_tree_and_kept_trunks.rst`, `runs/018_trunk_patches.rst`, `runs/020_trunk_retry.rst`).
- The double spacing of the trunk rule: sign-off holds nets with a non-default rule to the LEF's spacing only, so `make check-trunk-spacing` measures it. On run 022's final database it lists 202 places on 170 trunk nets (run 020: 122 on 111) where another net's met3 or met4 shape comes closer than 0.6 um to a trunk wire away from its pins, 62 side by side (0.40 to 0.58 um) and 140 corner to corner. Run 022's global route plans the trunks at one track, which may account for part of the rise; that was not checked.
- Release 1.0 (run 019) is of the RTL of `1873086` and was made with the block not signed off, without `signoff run --release`. No release has been made of the present RTL.

## Use

The tools come with the machine: Yosys with read_slang, SymbiYosys with Yices, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the project's sign-off command `signoff`, which judges every result and is needed for `make ci` and `make signoff`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, testbench and mutants; the model's self-check; the mutant proofs; the flow through global placement; `signoff --early` on that database; the floorplan and scan check |
| `make place` | synthesis, floorplan, power grid and placement into `build/flow/` |
| `make layout` | clock tree, routing, ECO, the final database, GDS, netlist, parasitics and timing model |
| `make handoff RUN=022` | the chip's copy of every view in `build/handoff/`, with a manifest naming the run and commit (`doc/integration.rst`) |
| `make signoff` | every stage from a clean checkout, the sign-off command and the project's own checks (`SIGNOFF_ARGS` passes options to the command) |
| `make own-checks` | the project's own checks on the final database; every check runs, and those that fail are named |
| `make own-faults` | each own check on a damaged input, where it must fail |
| `make check-trunk-spacing` | the trunk rule's double spacing on met3 and met4, away from pins, against every other shape on those layers; `make check-trunk-spacing-fault` shows it failing on a copy with a wire 0.45 um from a trunk |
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
