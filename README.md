# ldpc_decoder

A layered offset min-sum LDPC decoder for the IEEE 802.11 LDPC codes (lifting factors 27, 54 and 81, codewords up to 1,944 bits), built as one flat block on sky130hd for the chip's V2X demodulator. The RV32 control core drives it with custom instructions (one per block edge), LLRs stream in from the demapper, hard decisions stream out, and an AHB-Lite register file on the fabric clock holds configuration, status and counters. It has 27 check-node lanes around a 22-entry soft-value register file, six 256x32 posterior SRAMs and four 512x32 message SRAMs, runs dec_clk at 78 MHz and is signed off at an aged slow corner (ss, 1.60 V, 100 C, every delay and transition raised 6%).

![placed layout](runs/layout.png)

The block is **not signed off**. The figures below come from the runs named in `runs/`, made with the flow scripts as committed here: run 007 for placement, run 008 for the clock tree and the first detailed route. `make place` on a fresh build folder repeated run 007 exactly in this round too, and `make ci` on a clean clone of `fa08cef` passed in 32 minutes (above the 20-minute aim, with mutants and placement side by side) and repeated it again.

RTL freeze: the RTL (`rtl/`) was frozen at `b7a9c1e`. It changed once since, at `fa7ced4`, for findings R13, R15 and R16 of a second review (`doc/design_review.rst`): the lifting factor is kept with each codeword buffer, hresetn resets the AHB slave directly, and an assertion checks that no pending bit outlives a codeword. The freeze stands at `fa7ced4`. Later RTL changes need a reason from a report, a review finding or a failing test.

## Targets

| target | specification | measured | from |
|---|---|---|---|
| Throughput, Z = 81, rate 1/2, 8 iterations | 3,000 cycles a codeword | 2,476 | `signoff --only bench`, FIGURE codeword_cycles |
| dec_clk setup, aged corner | 12.82 ns | WNS +0.007 ns placed (ideal clocks), +0.066 ns after the tree (placement parasitics) | runs 007, 008 |
| Setup at ff | 12.82 ns | WNS +1.962 ns after the tree | run 008 |
| Hold at ff | 50 ps uncertainty | WNS +0.094 ns after the tree (placement parasitics) | run 008 |
| dec_clk insertion delay, aged | 3.5 ns mean | 3.488 ns (placement parasitics) | run 008 |
| Skew | 0.6 ns | 0.450 ns aged (spread of register and SRAM pins, placement parasitics) | run 008 |
| Starting utilization | 45% | 45.0% | run 007, `make check-floorplan` |
| Global-route overflow | 0 | 0 after the tree | run 008 |
| Detailed-route markers | 0 | 221 after the first detailed route, all at the met4 pins of the three turned SRAMs | run 008 |
| Cells | about 37,000 (estimate) | 51,534 logic cells at RF_DEPTH 22 | runs 001, 003 |
| Max transition | 1.0 ns data, 0.5 ns clock | no violator after the tree (placement parasitics) | run 008 |
| Static IR drop | 2% per rail | not run | |

None of these figures comes from extracted parasitics of a routed layout yet.

## Status

Closed:
- Specification, interface, review table, reference model and the searched firmware schedule (2,474 cycles a codeword in the model).
- Full RTL and the self-checking testbench. `signoff run --only lock,design,bench,mutants,coverage` passes (run again in this round): 11 runs, mutants 29 of 30 and 19 of 20, coverage above 90% of lines and branches. Coverage is part of `make ci`. Gate simulation passes on the synthesized and the placed netlists, and structure and crossings pass on the placed netlist.
- The flow through placement on the designed floorplan, with placed timing met at the aged corner. `make ci` passes from a clean clone in 22 to 26 minutes.
- The designed clock tree on the run 007 placement (run 008): 3.488 ns mean insertion delay and 0.450 ns spread at the aged corner, setup +0.066 ns and hold +0.094 ns after repair, with placement parasitics.
- The project's own checks: floorplan and scan targets, scan shift through all 40 chains, four-state reset simulation, the clock trunk report and the skew and insertion check, each with a fault test that must fail (`make own-faults`). The clock fault test has not run yet, since it needs the final database.

Open:
- Detailed routing leaves markers at the three SRAMs that the floorplan turns by 90 degrees (run 008, review finding R12). Their met4 data pins then stand on a vertical face, which met4 reaches only sideways. The seven upright SRAMs route clean. A router option that lets vias drop inside those pins changed nothing, so the next step is to stand the turned SRAMs upright in `flow/floorplan.tcl`.
- No routed database exists yet: the run 008 route was stopped in its third detailed-route call, before it wrote one. ECO, GDS, the hand-off views and the whole `signoff run` have not been run, so `signoff/pending` and `runs/signoff.csv` are not written yet.
- Known weaknesses: register-file entry 21 is never used by a test case, and `ahb_hrdata` has a path from the peer reset synchronizer (runs 002, 003). The write-back path into the early-stop flag is the worst setup path after the tree (+0.066 ns).

## Use

The tools come with the machine: Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the project's sign-off command `signoff`, which judges every result and is needed for `make ci` and `make signoff`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, testbench and mutants; the model's self-check; the flow through global placement; `signoff --early` on that database; the floorplan and scan check |
| `make place` | synthesis, floorplan, power grid and placement into `build/flow/` |
| `make layout` | clock tree, routing, ECO and the hand-off views |
| `make signoff` | every stage from a clean checkout, the sign-off command and the project's own checks |
| `make own-faults` | each own check on a damaged input, where it must fail |

`build/` is where every result goes, and it is never committed.

## Documents

- `doc/specification.rst`: function, instructions, pipeline, early stop, resets and clocks
- `doc/interface.rst`: ports, registers and the order at shared resources
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: the review findings and what covers each
- `doc/schedule.rst`: the firmware schedule and the offset study
- `runs/`: the run table and a record of each run that decided something
