# ldpc_decoder

A layered offset min-sum LDPC decoder for the IEEE 802.11 LDPC codes (lifting factors 27, 54 and 81, codewords up to 1,944 bits), built as one flat block on sky130hd for the chip's V2X demodulator. The RV32 control core drives it with custom instructions (one per block edge), LLRs stream in from the demapper, hard decisions stream out, and an AHB-Lite register file on the fabric clock holds configuration, status and counters. It has 27 check-node lanes around a 22-entry soft-value register file, six 256x32 posterior SRAMs and four 512x32 message SRAMs, runs dec_clk at 78 MHz and is timed for sign-off at an aged slow corner (ss, 1.60 V, 100 C, every delay and transition raised 6%).

![routed layout](runs/layout.png)

The present RTL (`1613d48`) is laid out by run 025 (`runs/025_routed_nets_kept.rst`, picture above from its final database). Run 025 takes run 023's stages up to the antenna stage, built by `make layout` at 12 threads from an empty build folder on `e57ccfe` with the flow of `079d69f`, and runs the ECO, the marker stage and finishing of the flow of `d8b9eaf` on them (`make finish` at 10 threads in a copy of an earlier build folder; the earlier stages' inputs are unchanged). `make signoff SIGNOFF_ARGS="--record -j 5" RUN=025` ran on `d8b9eaf`, and `signoff run --record` and `make handoff RUN=025` on `bda4244`, which differs from it only in `signoff/pending` and in scripts outside the make chain. The sign-off command gives **SIGNOFF PASS** (29 checks passed; `runs/signoff.csv`). The block is still **not signed off**, because two of the project's own checks fail: the trunk report (663 exceptions) and the trunk spacing check (159 places), both above the figures listed at run 020. Each stands in `signoff/pending`. The flow at `484f36b` and later differs from `d8b9eaf` only in an ECO pass that routes nothing, which now carries its input's marker report forward (in run 025 the report it read had the same content), and in the marker stage's antenna rounds, which now take the fillers off and put them back (run 025's marker stage ran no antenna round), apart from scripts outside the make chain. Run 026 (`runs/026_trunk_repair_stage.rst`) tried a narrowed trunk repair stage on run 025's marker database three times; it gave no database without routing markers, so run 025 stays the layout of record.

Release 1.0 (tag `v1.0`) was built by run 019 (`runs/019_release.rst`) from `8e21247` with the RTL of `1873086`, before the issue port was repaired. It too was not signed off (trunk report), and its hand-off views are of that older RTL.

RTL freeze: the RTL (`rtl/`) was frozen at `b7a9c1e`. It changed once since, at `fa7ced4`, for findings R13, R15 and R16 of a second review (`doc/design_review.rst`): the lifting factor is kept with each codeword buffer, hresetn resets the AHB slave directly, and an assertion checks that no pending bit outlives a codeword. It changed for the slack reports of runs 011 and 012 (`runs/012_write_back_select.rst`), with the cycle behaviour kept: the register file is read through a one-hot select register, and the lanes' changed flags are registered before their OR (both in `c066996`). It changed at `1873086` for review finding R14: the register bridge has a reset handshake, and the decoder reset reaches the hclk side only through a synchronizer (`doc/interface.rst`). It changed at `c2546e1` and `05d54c4` for three faults found by directed tests at the ports, each now a bench test that fails on the earlier RTL: a START that opens a codeword waits until its buffer is full, FINISH no longer halves the issue rate while a result is owed, and each buffer keeps the offset of its codeword. Review findings R19 to R28 of a third review followed, with changes to the documents only. It changed last at `0e40943` and `1613d48` because run 022 showed that iss_ready, then formed in the same cycle from the offered instruction, does not fit the two issue budgets (R29): iss_ready is the queue's registered room, START and FINISH wait in the issue stage, unused codes never wait, a result is produced only while res_valid is low, and a codeword keeps the CONFIG of the first cycle in which its first LLR beat is offered (`doc/specification.rst`, `doc/interface.rst`). A fourth review of the documents gave R30 to R38. Run 023 is the first layout with it. Later RTL changes need a reason from a report, a review finding or a failing test.

## Targets

Figures of run 025 (RTL `1613d48`, ECO and finishing of the flow of `d8b9eaf`, sign-off on `bda4244`) and, for comparison, of run 024 (the same RTL and stages up to the antenna stage, flow of `9aa63b6`). Release 1.0 (run 019) is in `runs/019_release.rst`.

| target | specification | run 025 (present RTL) | run 024 | from |
|---|---|---|---|---|
| Throughput, Z = 81, rate 1/2, 8 iterations | 3,000 cycles a codeword | 2,478 | 2,478 | sign-off, bench |
| dec_clk setup, aged corner | 12.82 ns | WNS +0.108 ns over 51,523 endpoints | WNS -0.033 ns on 1 register endpoint | sign-off, slack |
| Hold | 50 ps uncertainty | WNS +0.100 ns | WNS +0.099 ns | sign-off, slack |
| dec_clk insertion delay, aged | 3.5 ns mean, within 0.175 ns | 3.509 ns | 3.528 ns | `check_clock_tree.tcl` on the final database |
| Skew | 0.6 ns | 0.528 ns aged, 0.260 ns tt, 0.174 ns ff | 0.552 ns aged, 0.283 ns tt, 0.185 ns ff | `check_clock_tree.tcl` |
| Trunk rule | no exception | **663 exceptions on 165 of 3,779 trunk nets** | 683 on 176 of 3,862 | `check_clock_trunks.py` |
| Trunk double spacing | 0.6 um on met3 and met4 | **159 places on 131 trunk nets**, 117 corner to corner | 157 on 130 | `check_trunk_spacing.py` |
| Max transition | 1.0 ns data, 0.5 ns clock | none over; clock pins within sign-off's 150 ps at tt | one clock pin at 164 ps at tt | sign-off, electrical and clocks |
| Starting utilization | 45% | 45.1% | 45.1% | `check_floorplan.py` |
| Global-route overflow | 0 | 0 | 0 | route stage |
| Detailed-route markers | 0 | 0 after the marker stage; routing check passes | 0 | marker stage log; sign-off, routing |
| DRC of the GDS | 0 | 0 | 0 | sign-off, drc |
| LVS | clean | clean | clean | sign-off, lvs |
| Antenna rule | no violation | none | none | sign-off, antenna |
| Static IR drop | 2% per rail | 0.047% (0.84 mV) worst | 0.047% (0.84 mV) | sign-off, ir |
| Cells | about 37,000 (estimate) | 53,000 after synthesis; 744,799 um2 routed | 53,000; 746,163 um2 | synthesis and sign-off |
| Power, sustained workload | (none) | 185.9 mW | 186.1 mW | sign-off, power |

## Status

Closed:
- Specification, interface, review table, reference model and the searched firmware schedule (2,474 cycles a codeword in the model).
- Full RTL and the self-checking testbench, 12 runs; mutants and coverage in CI. RTL at `1613d48`. The bench's runs `mixed_z`, `offset0`, `split` and `ahb` also play the port and CONFIG tests (`start_before_load`, `start_after_unload` with the CONFIG case, `offset_hold`, `issue_rate`, `unused_codes`). Each new test was seen to fail on the RTL it guards against (commit messages of `8f5acd9` and `9d662b6`).
- Register-file entry 21: the case `full_pass` uses the IEEE 802.11 rate 5/6 code at Z = 27, whose four block rows have degree 22, so every pass holds RF_DEPTH row-cycles. The bench plays it in its `split` run.
- Hold repair puts no delay cells on paths from the scan controls: no mode times a path from them, so the flow gives them no minimum input delay (`runs/016_trunks_first.rst`).
- Mutant survivors 92 (`u_loader.drain` stuck at 1 in the stage write) and 90 of earlier draws (`u_issue.issue_next` stuck at 1 in the message read enable) are proved equivalent by induction with SymbiYosys and Yosys's equivalence passes (`make mutant-proofs`). Each proof rejects a port-visible change in the same logic (`make mutant-proofs-fault`).
- Review finding R14: `make peer-reset-paths` finds every path from each domain's reset into the other domain ending at a synchronizer's first stage, and fails on a netlist with one synchronizer stage left out (`make peer-reset-paths-fault`); the check passes on the synthesized netlist of `1613d48` (run 025's own checks), and its fault test was last run on that of `05d54c4`. The bench checks the bridge's reset handshake.
- The flow from synthesis to a final database, GDS, netlist, parasitics and timing view of the full design (`make layout`; in run 022 the stages from the diodes to the final database took 3.6 hours at 12 threads, one ECO restart included): all ten SRAMs upright, a global route that plans the trunks without their rule and gives the repair and the guides (`runs/022_route_plan.rst`), every net cut at 600 um, the trunk nets drawn first and alone on met3 and met4 with the full rule and fixed, the trunk nets left with a marker routed once more with met2 for pin access, every clock net in one piece after each stage that routes again, an ECO in four passes with faster delay cells for late clock leaves, skew and insertion trims, clock gate copies that take the antenna diodes nearer their registers, port buffers, and repair on the routed parasitics that leaves routed nets to the routed-wire repair, and a last route of the nets that the ECO leaves with a marker, followed by antenna rounds.
- Run 025 (present RTL): the sign-off command gives SIGNOFF PASS, 29 checks, among them slack in both modes at every corner, clocks, electrical, routing, DRC, LVS, antennas, equivalence, gate-level simulation, mutants, coverage, crossings, power and IR drop. Run 024's two misses are mended at their causes: the ECO's wire-length repair no longer stacks repeaters beside the driver of a routed net (worst slack from any of the 22 read-select registers +0.251 ns, against -0.035 ns), and a gate split hands each antenna diode to the net of the nearer register.
- Clock tree on run 025's final database: `make check-clock-tree` passes at all three corners (dec_clk skew 0.528 ns aged, 0.260 ns tt, 0.174 ns ff; mean insertion 3.509 ns aged).
- Hand-off of run 025: `make handoff RUN=025` builds GDS, an abstract with the keep-out open below met5, the aged timing model, both netlists, SPEF at three corners and the SDC of each mode with a manifest (commit `bda4244`, made with the block not signed off); `doc/integration_tables.rst` is generated from those views (`make integration-tables`).
- The project's own checks on run 025's final database, apart from the trunk report and the trunk spacing check: floorplan and scan targets, drawn wire stubs, the scan shift through all 40 chains of the routed netlist, the four-state reset simulation, the peer-reset check, the clock tree and the hand-off abstract. `make own-faults` passes on run 025's final database: each of these checks fails on its damaged input.

Open (each miss of sign-off or of an own check is a row in `signoff/pending`):
- The trunk rule: the trunk report lists 663 exceptions on 165 of 3,779 trunk nets on run 025's final database (run 024: 683 on 176; run 020: 546 on 214). Run 023's first detailed route leaves 314 on 131 nets, the antenna stage 445 on 148, and the ECO adds more on the trunk nets whose pins it changes, which it lays again among routed signal nets. Attempts are recorded in `runs/017_tree_and_kept_trunks.rst`, `runs/018_trunk_patches.rst`, `runs/020_trunk_retry.rst`, `runs/022_route_plan.rst`, `runs/025_routed_nets_kept.rst` and `runs/026_trunk_repair_stage.rst`.
- The double spacing of the trunk rule: sign-off holds nets with a non-default rule to the LEF's spacing only, so `make check-trunk-spacing` measures it. On run 025's final database it lists 159 places on 131 of 3,779 trunk nets, 117 corner to corner (run 024: 157 on 130; run 020: 122 on 111). The cause is found (`runs/023_registered_ready.rst`): the detailed router holds other nets only to the LEF's 0.3 um from fixed trunk wires, and the places gather where the global route's one-track plan for each trunk leaves too few met4 tracks.
- A trunk repair stage after the marker stage, which lays trunk nets with hops again alone on met3 and met4 and then routes the signal nets round them with clearance obstructions on the fixed trunk wires (`flow/trunk_neighbours.py`, `flow/trunk_repair.tcl`, `flow/trunk_clearance.tcl`, `flow/trunk_markers.tcl`), is not in the make chain; its make rule is in `flow/backend.mk` at `252aeae`. In run 026 it laid again 18, then 30 trunk nets on run 025's marker database, and after its clearance route the trunk report gave 466 and 464 exceptions (run 020's listed figure: 546) and the spacing check 0 places, but the route left 226 and 51 markers in or beside one crowded area near (1,000, 550) um, and routing their nets again stalled at 399 and 116 markers. A third trial that kept that area's signal nets stalled in its trunk route. The stage has not given a database without markers, and was not signed off (`runs/026_trunk_repair_stage.rst`; the earlier trials of `d23fffd` are in `runs/025_routed_nets_kept.rst`).
- Release 1.0 (run 019) is of the RTL of `1873086` and was made with the block not signed off, without `signoff run --release`. No release has been made of the present RTL.

## Use

The tools come with the machine: Yosys with read_slang, SymbiYosys with Yices, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the project's sign-off command `signoff`, which judges every result and is needed for `make ci` and `make signoff`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, testbench and mutants; the model's self-check; the mutant proofs; the flow through global placement; `signoff --early` on that database; the floorplan and scan check |
| `make place` | synthesis, floorplan, power grid and placement into `build/flow/` |
| `make layout` | clock tree, routing, ECO, the final database, GDS, netlist, parasitics and timing model |
| `make handoff RUN=025` | the chip's copy of every view in `build/handoff/`, with a manifest naming the run and commit (`doc/integration.rst`) |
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
