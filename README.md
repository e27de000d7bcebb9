# ldpc_decoder

A layered offset min-sum LDPC decoder for the IEEE 802.11 LDPC codes (lifting factors 27, 54 and 81, codewords up to 1,944 bits), built as one flat block on sky130hd for the chip's V2X demodulator. The RV32 control core drives it with custom instructions (one per block edge), LLRs stream in from the demapper, hard decisions stream out, and an AHB-Lite register file on the fabric clock holds configuration, status and counters. It has 27 check-node lanes around a 22-entry soft-value register file, six 256x32 posterior SRAMs and four 512x32 message SRAMs, runs dec_clk at 78 MHz and is signed off at an aged slow corner (ss, 1.60 V, 100 C, every delay and transition raised 6%).

![routed layout](runs/layout.png)

The block is **not signed off**. The figures below come from run 010 (`runs/010_trunk_reroute.rst`), the first run whose final database, GDS and hand-off views come from the flow: run 009's placement, tree and first detailed route (scripts of `7b48fec`, RTL `fa7ced4`), then the antenna, ECO and finishing stages of commit `52ca7f8` (the ECO stage as in `1795c95`, completed by `runs/010_eco_completion.tcl` after it stopped in its extraction), judged by a whole `signoff run` (with `--record`: `runs/signoff.csv`, written by the sign-off command) and by the project's own checks. The flow at the head of the repository differs from run 010's in synthesis (arrays mapped word for word, state encodings kept) and in the clock-gate clusters (commit `effdc23`); no sign-off has judged those yet, so `make` from a clean checkout builds run 011's design, not run 010's.

RTL freeze: the RTL (`rtl/`) was frozen at `b7a9c1e`. It changed once since, at `fa7ced4`, for findings R13, R15 and R16 of a second review (`doc/design_review.rst`): the lifting factor is kept with each codeword buffer, hresetn resets the AHB slave directly, and an assertion checks that no pending bit outlives a codeword. The freeze stands at `fa7ced4`. Later RTL changes need a reason from a report, a review finding or a failing test.

## Targets

| target | specification | measured | from |
|---|---|---|---|
| Throughput, Z = 81, rate 1/2, 8 iterations | 3,000 cycles a codeword | 2,478 | run 010 sign-off, bench |
| dec_clk setup, aged corner | 12.82 ns | WNS -1.036 ns, 49 endpoints, TNS -13.08 ns (the write-back path into the early-stop flag) | run 010 sign-off, slack |
| Hold at ff | 50 ps uncertainty | WNS +0.072 ns at ff, +0.165 ns tt, +0.405 ns aged | run 010 sign-off, slack |
| dec_clk insertion delay, aged | 3.5 ns mean (3.325 to 3.675) | 3.529 ns | run 010, `check_clock_tree.tcl` on the final database |
| Skew | 0.6 ns | 0.584 ns aged, 0.295 ns tt, 0.194 ns ff | run 010, `check_clock_tree.tcl` |
| Trunk rule | no exception | 2,030 trunk nets all in one piece; 808 trunk nets with met1 or met2 wire away from their pins | run 010, `check_clock_trunks.py` |
| Clock-pin slew at typical | sign-off's 150 ps | 264 ps, 5,739 of 11,011 register clock pins over | run 010 sign-off, clocks |
| Starting utilization | 45% | 45.1% | run 009 placement, `check_floorplan.py` |
| Global-route overflow | 0 | 0 | run 009 |
| Detailed-route markers | 0 | 0 after each detailed route; sign-off DRC of the GDS 0 | run 010 logs, sign-off drc |
| Antenna rule | no violation | passes | run 010 sign-off, antenna |
| Max transition | 1.0 ns data, 0.5 ns clock | 445 pins over at the aged corner (SRAM data inputs up to 5.7 ns) | run 010 sign-off, electrical |
| Cells | about 37,000 (estimate) | 51,887 logic cells at RF_DEPTH 22 | run 009 synthesis |
| Static IR drop | 2% per rail | 0.047% (0.84 mV) | run 010 sign-off, ir |

## Status

Closed:
- Specification, interface, review table, reference model and the searched firmware schedule (2,474 cycles a codeword in the model).
- Full RTL and the self-checking testbench, 12 runs; mutants and coverage in CI (two benign survivors listed below).
- The flow from synthesis to a final database, GDS, netlist, abstract, parasitics and timing view of the full design (`make layout`): all ten SRAMs upright, global routing without overflow, detailed routing without a marker, every clock net in one piece after each stage that routes again (the trunk nets are laid again from their guides in every detailed route after the first), the ECO stage's skew and insertion trims, port buffers put back, and the clock nets' one-point wires drawn.
- In run 010's sign-off these checks pass: lock, design, size, structure, bench (12 runs), equiv, coverage, crossings, mutants, gatesim (24 of 24), placement, grid, corners, macros, power, ir, exceptions, constrained, sdc, and DRC of the GDS (0 markers); antenna, parasitics, routing, LVS, DRC and record find nothing to fail (they failed only because their rows were still in `signoff/pending` with nothing under them; the rows are removed). The run's verdict was SIGNOFF FAIL for those stale rows alone; every real miss is on the pending list.
- The project's own checks on run 010's final database: floorplan and scan targets (8 of 8), insertion delay and skew at each corner, drawn wire stubs, the scan shift through all 40 chains of the routed netlist, and the four-state reset simulation. Each has a fault test that is seen to fail on its damaged input (`make own-faults`).

Open (each sign-off miss is a row in `signoff/pending`):
- Setup at the aged corner: -1.036 ns on 49 endpoints (TNS -13.08 ns), the write-back path from the register file into the early-stop flag and its neighbours into the inverse rotator. The ECO's repair reached -0.036 ns with estimated parasitics on the nets it changed; the detailed route after it lost that. The path has been the worst since run 003; the next step is a pipeline stage in the RTL, with this report as its reason.
- Electrical: 445 pins over the slew limit at the aged corner, SRAM data inputs up to 5.7 ns where a weak buffer from the ECO's repair drives a net that the later antenna rounds loaded with diodes; 19 drivers over their capacitance; an SRAM read pin over 27.6 fF at ff.
- Clock-pin slew at typical (264 ps against 150 ps): a clock-gate copy drives up to 0.09 pF routed. Smaller gate clusters (0.035 pF estimated) are in commit `effdc23`: run 011's final database measures 136 ps worst and no pin over 150 ps at typical (OpenSTA on its typical extraction, `runs/011_gate_clusters.rst`), with skew 0.456 ns and mean insertion 3.533 ns aged, but setup -2.042 ns on the same write-back path; not yet judged by sign-off.
- The `rtl` check: 614 registers differ, because synthesis widened the loader's stage array so that register names denote other RTL bits. Arrays mapped word for word and kept state encodings are in commit `effdc23`, not yet judged.
- The trunk rule: every clock net is in one piece, but 808 of 2,030 trunk nets have met1 or met2 wire away from their pins; the detailed router has no layer limit for a net.
- Review finding R14 (peer reset indication used asynchronously on the hclk side), shown by `make peer-reset-paths` (65 endpoints).
- The run's ECO stage stopped after writing its database (its script was edited while it ran) and was completed by a script kept in `runs/`; the ECO script at this commit differs from the one that ran, so a clean checkout gives another ECO result.
- Known weaknesses: register-file entry 21 is never used by a test case; two mutant survivors change no port behaviour (9: `u_dec_regs.ack` never reset; 92: `u_loader.drain` stuck at 1 in the stage write); hold repair puts delay cells on the scan_mode path to asynchronous resets.

## Use

The tools come with the machine: Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the project's sign-off command `signoff`, which judges every result and is needed for `make ci` and `make signoff`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, testbench and mutants; the model's self-check; the flow through global placement; `signoff --early` on that database; the floorplan and scan check |
| `make place` | synthesis, floorplan, power grid and placement into `build/flow/` |
| `make layout` | clock tree, routing, ECO and the hand-off views |
| `make signoff` | every stage from a clean checkout, the sign-off command and the project's own checks |
| `make own-checks` | the project's own checks on the final database; every check runs, and those that fail are named |
| `make own-faults` | each own check on a damaged input, where it must fail |

`build/` is where every result goes, and it is never committed.

## Documents

- `doc/specification.rst`: function, instructions, pipeline, early stop, resets and clocks
- `doc/interface.rst`: ports, registers and the order at shared resources
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: the review findings and what covers each
- `doc/schedule.rst`: the firmware schedule and the offset study
- `runs/`: the run table and a record of each run that decided something
