# ldpc_decoder

A layered offset min-sum LDPC decoder for the IEEE 802.11 LDPC codes (lifting factors 27, 54 and 81, codewords up to 1,944 bits), built as one flat block on sky130hd for the chip's V2X demodulator. The RV32 control core drives it with custom instructions (one per block edge), LLRs stream in from the demapper, hard decisions stream out, and an AHB-Lite register file on the fabric clock holds configuration, status and counters. It has 27 check-node lanes around a 22-entry soft-value register file, six 256x32 posterior SRAMs and four 512x32 message SRAMs, runs dec_clk at 78 MHz and is timed for sign-off at an aged slow corner (ss, 1.60 V, 100 C, every delay and transition raised 6%).

![routed layout](runs/layout.png)

Release 1.0 (tag `v1.0`) is built by run 019 (`runs/019_release.rst`): `make signoff SIGNOFF_ARGS="--record -j 12"` and `make handoff RUN=019` from a clean checkout of `8e21247` with an empty build folder, at 12 threads. The release commit changes only documents and records against `8e21247`. The sign-off command gives **SIGNOFF PASS** with 29 checks passed (`runs/signoff.csv`), but the block is **not signed off**: the project's own trunk report fails, with 938 exceptions on 226 of 3,756 trunk nets, and the specification's exit criteria ask for a clean one. That miss stands in `signoff/pending` with its recorded attempts, so `signoff run --release` was not run. The hand-off views come from run 019's final database, which repeats run 018 figure for figure.

After the release, run 020 (`runs/020_trunk_retry.rst`, the flow of the present commit) routes the trunk nets that the trunk-only route leaves with a marker once more, alone and with met2 for pin access, and mends the ECO's last markers in a stage of its own. It also gives SIGNOFF PASS with 29 checks and takes the trunk report to 546 exceptions on 214 nets. It ran from copies of run 019's first stages, not from an empty build folder, so the release stays with run 019.

The RTL has changed since both runs, for three faults that directed tests found at the ports: a START could be taken before its buffer was full, an offset written after FINISH reached the codeword that FINISH had closed, and the issue port ran at half rate while a result was owed. **No layout of the present RTL exists yet.** Run 021 (`runs/021_port_repair.rst`) built it from an empty build folder and stopped at the route stage: the global route with the trunk rule took the rule off a register-file trunk net (GRT-0273), and neither padded clock cells nor other routing adjustments helped. The figures in the table below are of the RTL of `1873086`, except where marked.

RTL freeze: the RTL (`rtl/`) was frozen at `b7a9c1e`. It changed once since, at `fa7ced4`, for findings R13, R15 and R16 of a second review (`doc/design_review.rst`): the lifting factor is kept with each codeword buffer, hresetn resets the AHB slave directly, and an assertion checks that no pending bit outlives a codeword. It changed for the slack reports of runs 011 and 012 (`runs/012_write_back_select.rst`), with the cycle behaviour kept: the register file is read through a one-hot select register, and the lanes' changed flags are registered before their OR (both in `c066996`). It changed last at `1873086` for review finding R14: the register bridge has a reset handshake, and the decoder reset reaches the hclk side only through a synchronizer (`doc/interface.rst`). Run 015 is the first layout with it. It changed at `c2546e1` and `05d54c4` for three faults found by directed tests at the ports, each now a bench test that fails on the earlier RTL: a START that opens a codeword waits at the port until its buffer is full, a FINISH waits only while a result is owed, iss_ready is formed in the same cycle from funct3 bits 0 and 1, and each buffer keeps the offset taken with its codeword's first beat (`doc/specification.rst`, `doc/interface.rst`). Review findings R19 to R28 of a third review followed, with changes to the documents only. Later RTL changes need a reason from a report, a review finding or a failing test.

## Targets

Figures of run 019, the release run (commit `8e21247`, RTL `1873086`; run 018 on the same flow gave the same figures), and of run 020 after the release (flow of `63accfb`, RTL `1873086`). Neither is of the present RTL, whose only figures are its bench's (`make function` on `0bcf044`: throughput 2,478 cycles a codeword, as before; coverage and mutants pass) and run 021's up to the tree stage.

| target | specification | run 019 | run 020 | from |
|---|---|---|---|---|
| Throughput, Z = 81, rate 1/2, 8 iterations | 3,000 cycles a codeword | 2,478 | 2,478 | sign-off, bench |
| dec_clk setup, aged corner | 12.82 ns | WNS +0.051 ns | WNS +0.052 ns | sign-off, slack |
| Hold | 50 ps uncertainty | WNS +0.097 ns | WNS +0.098 ns | sign-off, slack |
| dec_clk insertion delay, aged | 3.5 ns mean, within 0.175 ns | 3.470 ns | 3.472 ns | `check_clock_tree.tcl` on the final database |
| Skew | 0.6 ns | 0.547 ns aged, 0.271 ns tt, 0.187 ns ff | 0.508 ns aged, 0.275 ns tt, 0.190 ns ff | `check_clock_tree.tcl` |
| Trunk rule | no exception | every clock net in one piece; 938 exceptions on 226 of 3,756 trunk nets | every clock net in one piece; 546 exceptions on 214 of 3,757 trunk nets | `check_clock_trunks.py` |
| Trunk double spacing | 0.6 um on met3 and met4 | 120 exceptions on 107 trunk nets, 91 of them corner to corner (checked after the release) | 122 on 111, 92 of them corner to corner | `check_trunk_spacing.py` |
| Max transition | 1.0 ns data, 0.5 ns clock | none over at any corner (worst data 0.814 ns aged) | none over (worst data 0.816 ns aged) | sign-off, electrical |
| Clock-pin slew at typical | sign-off's 150 ps | 136 ps | 135 ps | sign-off, clocks |
| Starting utilization | 45% | 45.1% | 45.1% | `check_floorplan.py` |
| Global-route overflow | 0 | 0 | 0 | route stage |
| Detailed-route markers | 0 | 0 after each of the ECO's routes; routing check clean | 0 after the marker stage; routing check clean | ECO log; sign-off, routing |
| DRC of the GDS | 0 | 0 | 0 | sign-off, drc |
| Antenna rule | no violation | none | none | sign-off, antenna |
| Static IR drop | 2% per rail | 0.047% (0.84 mV) on each rail | 0.047% (0.84 mV) | sign-off, ir |
| Cells | about 37,000 (estimate) | 53,065 after synthesis; 749,374 um2 routed | 53,065; 749,591 um2 routed | synthesis and sign-off |
| Power, sustained workload | (none) | 186.0 mW | 186.0 mW | sign-off, power |

## Status

Closed:
- Specification, interface, review table, reference model and the searched firmware schedule (2,474 cycles a codeword in the model).
- Full RTL and the self-checking testbench, 12 runs; mutants and coverage in CI. RTL at `05d54c4`. The bench's runs `mixed_z`, `offset0` and `split` also play the tests of the repaired issue port and offset (`start_before_load`, `start_after_unload`, `offset_hold`, `issue_rate`), each of which fails on the RTL of `1873086`.
- Register-file entry 21: the case `full_pass` uses the IEEE 802.11 rate 5/6 code at Z = 27, whose four block rows have degree 22, so every pass holds RF_DEPTH row-cycles. The bench plays it in its `split` run.
- Hold repair no longer puts delay cells on paths from the scan controls (four sat between scan_mode and the reset muxes in run 015): no mode times a path from them, so the flow gives them no minimum input delay (`runs/016_trunks_first.rst`). Run 016 is the first layout with it.
- Mutant survivors 92 (`u_loader.drain` stuck at 1 in the stage write) and 90 of earlier draws (`u_issue.issue_next` stuck at 1 in the message read enable) are proved equivalent by induction with SymbiYosys and Yosys's equivalence passes (`make mutant-proofs`). Each proof rejects a port-visible change in the same logic (`make mutant-proofs-fault`).
- Review finding R14: `make peer-reset-paths` finds every path from each domain's reset into the other domain ending at a synchronizer's first stage, on the synthesized netlist of `1873086` (65 endpoints before), and fails on a netlist with one synchronizer stage left out (`make peer-reset-paths-fault`). The bench checks the bridge's reset handshake (both resets together, a second decoder reset during the handshake, accesses as BRIDGE clears and in the first hclk cycles after hresetn); `signoff run --only crossings` passes on that synthesized netlist.
- The flow from synthesis to a final database, GDS, netlist, parasitics and timing view of the full design (`make layout`, about 3 hours at 12 threads in runs 018 and 019): all ten SRAMs upright, repair on the global route with the trunk rule that also gives the guides, every net cut at 600 um, global routing without overflow, the trunk nets routed first on met3 and met4 with fixed wires that the later routes keep (the global router's antenna repair destroys some, and they are put back, `runs/016_trunks_first.rst`), the trunk nets left with a marker routed once more with met2 for pin access, every clock net in one piece after each stage that routes again, an ECO in two passes with skew and insertion trims, clock gate copies, port buffers and repair on the routed parasitics, and a last route of the nets that the ECO leaves with a marker.
- Hand-off: `make handoff RUN=019` builds GDS, an abstract with the keep-out open below met5, the aged timing model, both netlists, SPEF at three corners and the SDC of each mode with a manifest; `doc/integration.rst` with tables generated from those views (`make integration-tables`).
- Every check of the sign-off command passes in runs 018, 019 and 020 (SIGNOFF PASS, 29 checks): slack in both modes at every corner, electrical, antenna, routing, DRC and LVS of the GDS, IR drop, power, equivalence, gate-level simulation, mutants, coverage, crossings and the rest. Run 017's met3 spacing violations came from the router reading the fixed trunk wires at minimum width; the fixed wires now carry patches of their real width (`runs/018_trunk_patches.rst`).
- The project's own checks on run 019's final database: floorplan and scan targets (8 of 8), insertion delay (offset -0.030 ns) and skew at each corner, drawn wire stubs, the scan shift through all 40 chains of the routed netlist, the four-state reset simulation, the peer-reset check and the hand-off abstract. Each own check fails on its damaged input (`make own-faults` on the final databases of runs 018 and 019).

Open (each miss of sign-off or of an own check is a row in `signoff/pending`):
- Layout, sign-off, own checks and hand-off of the present RTL. Run 021 stopped at the route stage three times on GRT-0273, the trunk rule dropped from one to three register-file trunk nets whose gcells show a usage of about 205 against a capacity of 13 to 17; a probe whose global-route rule had single spacing routed without overflow in 93 s, which points at the double spacing as the router accounts for it, with a tree of 4,440 trunk nets against run 019's 3,756 (`runs/021_port_repair.rst`). Until a run passes, the path from iss_instr[12] and [13] to iss_ready has been timed only at placement and after the tree (+0.039 ns aged), and the integration tables are those of run 019.
- The trunk rule: every clock net is in one piece, but the trunk report lists 938 exceptions on 226 of 3,756 trunk nets in the release (runs 018 and 019) and 546 on 214 of 3,757 in run 020 (run 017: 1,416 on 315, run 015: 3,249 on 1,172). They are met1 and met2 hops beyond the 5 um pin-access reach, on trunk nets whose stacked vias at clock cells placed side by side can't keep the double spacing in the trunk-only route. Five attempts are recorded (`runs/017_tree_and_kept_trunks.rst`, `runs/018_trunk_patches.rst`, `runs/020_trunk_retry.rst`): trunks routed first and fixed, a tree with a quarter fewer delay cells (no gain in a probe), the short trunk nets left to the detailed route (run 018), tree cells padded (a probe, not taken) and the marker nets routed again alone with met2 for pin access (run 020, in the present flow).
- The double spacing of the trunk rule: sign-off holds nets with a non-default rule to the LEF's spacing only, so `make check-trunk-spacing` measures it. On run 019's final database, after the release, it lists 120 places on 107 trunk nets (run 020: 122 on 111) where another net's met3 or met4 shape comes closer than 0.6 um to a trunk wire away from its pins, 29 of them side by side (0.40 to 0.58 um) and 91 corner to corner.
- Release 1.0 is made with the block not signed off, and without `signoff run --release`, which needs every check to pass.

## Use

The tools come with the machine: Yosys with read_slang, SymbiYosys with Yices, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the project's sign-off command `signoff`, which judges every result and is needed for `make ci` and `make signoff`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, testbench and mutants; the model's self-check; the mutant proofs; the flow through global placement; `signoff --early` on that database; the floorplan and scan check |
| `make place` | synthesis, floorplan, power grid and placement into `build/flow/` |
| `make layout` | clock tree, routing, ECO, the final database, GDS, netlist, parasitics and timing model |
| `make handoff RUN=019` | the chip's copy of every view in `build/handoff/`, with a manifest naming the run and commit (`doc/integration.rst`) |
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
