# ldpc_decoder

A layered offset min-sum LDPC decoder for the IEEE 802.11 LDPC codes (lifting factors 27, 54 and 81, codewords up to 1,944 bits), built as one flat block on sky130hd for the chip's V2X demodulator. The RV32 control core drives it with custom instructions (one per block edge), LLRs stream in from the demapper, hard decisions stream out, and an AHB-Lite register file on the fabric clock holds configuration, status and counters. It has 27 check-node lanes around a 22-entry soft-value register file, six 256x32 posterior SRAMs and four 512x32 message SRAMs, runs dec_clk at 78 MHz and is signed off at an aged slow corner (ss, 1.60 V, 100 C, every delay and transition raised 6%).

![routed layout](runs/layout.png)

The block is **not signed off**. The figures below come from run 009 (`runs/009_upright_srams.rst`), made with the scripts of commit `7b48fec` on the RTL of `fa7ced4`: placement, clock tree, global and detailed routing, antenna repair and extraction of the full design, and a whole `signoff run` on the routed database before its ECO stage (the flow's `6_route.odb` with the finishing stage's views, run outside `make` as a snapshot). The ECO stage then stopped in its detailed route (DRT-0206, checkConnectivity) on 188 clock trunk nets that the antenna stage had left open, so `make layout` wrote no final database and no hand-off view in this run. No figure below is from a final database.

RTL freeze: the RTL (`rtl/`) was frozen at `b7a9c1e`. It changed once since, at `fa7ced4`, for findings R13, R15 and R16 of a second review (`doc/design_review.rst`): the lifting factor is kept with each codeword buffer, hresetn resets the AHB slave directly, and an assertion checks that no pending bit outlives a codeword. The freeze stands at `fa7ced4`. Later RTL changes need a reason from a report, a review finding or a failing test.

## Targets

| target | specification | measured | from |
|---|---|---|---|
| Throughput, Z = 81, rate 1/2, 8 iterations | 3,000 cycles a codeword | 2,478 | `signoff --only bench` on `fa7ced4`, FIGURE codeword_cycles |
| dec_clk setup, aged corner | 12.82 ns | WNS -1.238 ns routed before the ECO (79 endpoints), -0.140 ns after the ECO's repair (flow log) | run 009, sign-off snapshot and `7_eco.log` |
| Hold at ff | 50 ps uncertainty | WNS +0.048 ns routed (flow extraction) | run 009 |
| dec_clk insertion delay, aged | 3.5 ns mean | 3.520 ns with placement parasitics; 2.795 ns routed, before the ECO's insertion trim | run 009, `check_clock_tree.tcl` on the snapshot |
| Skew | 0.6 ns | 0.443 ns with placement parasitics; 0.708 ns aged and 0.254 ns ff routed | run 009 snapshot |
| Trunk rule | no exception | 913 of 2,029 trunk nets with met1 or met2 wire away from their pins | run 009 snapshot, `check_clock_trunks.py` |
| Clock-pin slew at typical | sign-off's 150 ps | 265 ps, 5,722 of 11,011 register clock pins over | run 009 snapshot |
| Starting utilization | 45% | 45.1% | run 009, `check_floorplan.py` |
| Global-route overflow | 0 | 0 | run 009 |
| Detailed-route markers | 0 | 0 after eight passes | run 009 |
| Antenna rule | no violation | 8 nets after two repair rounds | run 009 snapshot |
| Max transition | 1.0 ns data, 0.5 ns clock | 1,677 pins over at the aged corner before the ECO, most of them antenna diodes on a few nets | run 009 snapshot |
| Cells | about 37,000 (estimate) | 51,887 logic cells at RF_DEPTH 22 | run 009 synthesis |
| Static IR drop | 2% per rail | passes, with each SRAM at 5 mW | run 009 snapshot, `ir` |

## Status

Closed:
- Specification, interface, review table, reference model and the searched firmware schedule (2,474 cycles a codeword in the model).
- Full RTL and the self-checking testbench, 12 runs. `signoff run --only lock,design,bench,mutants,coverage` passes on `fa7ced4` with the new runs `mixed_z` and the first-cycle accesses of `h_reset`; mutants and coverage as before (two benign survivors listed below).
- The flow from synthesis to an extracted, routed database of the full design: all ten SRAMs upright (R12), global routing without overflow, detailed routing without a marker.
- In the sign-off snapshot of run 009 these checks pass: lock, design, size, bench, structure, coverage, equiv, crossings, mutants, gatesim (24 of 24, synthesized and routed netlists), grid, placement, corners, macros, power, ir, constrained, exceptions, sdc, goals. DRC finds only minimum-area markers on met3 and met4 of clock nets (351), and LVS only the 188 open trunk nets.
- The project's own checks: floorplan and scan targets (8 of 8 on run 009's placement), four-state reset simulation, and fault tests for the floorplan check (now also a quarter-turned SRAM) and the four-state check, each seen to fail on its damaged input.

Open (`signoff/pending` lists each with its figure once the final run has given it):
- Setup at the aged corner: the write-back path into the early-stop flag (`u_early_stop.wb_changed_reg`), -1.238 ns routed, -0.140 ns after the ECO's repair. It has been the worst path since run 003.
- Reset paths in shift mode (the snapshot's slack check): hresetn into the dec_clk domain's peer reset synchronizer and dec_rst_n through the raw peer indication to ahb_hrdata missed by up to 5.8 ns with the shift budgets. `constraints/shift.sdc` now holds both resets inactive in shift mode, as the plan says; no sign-off run has judged that change yet.
- 188 clock trunk nets are open after the antenna stage (whole after the first detailed route), so the ECO stage stops with DRT-0206 and `make layout` gives no GDS or hand-off views yet. Sign-off's routing and parasitics checks show the same nets, and its routing check also finds 351 minimum-area markers on the clock spine nets.
- The snapshot's `rtl` check: 614 of 10,869 registers' next states differ from the RTL's (the loader's write data among them), while `equiv` proves the routed netlist equal to the synthesized one; not diagnosed yet.
- Antennas: 8 nets, two of them on SRAM pins.
- Electrical: slew and capacitance over at the aged corner before the ECO, SRAM read pins over their 27.6 fF limit at tt and ff, and 27 input ports with no buffer after timing repair took theirs out.
- Clock-pin slew at typical (265 ps against sign-off's 150 ps): the clock-gate copies drive up to 40 registers.
- The trunk rule: the detailed router puts 913 trunk nets partly on met1 and met2 away from their pins, which the per-net report now catches after its pin-access test was made strict (its fault test had let a 200 um wire starting at a pin pass). Insertion delay and skew miss at the aged corner on the routed snapshot (2.795 ns, 0.708 ns).
- Review finding R14 (peer reset indication used asynchronously on the hclk side), shown by `make peer-reset-paths`.
- Known weaknesses: register-file entry 21 is never used by a test case; two mutant survivors change no port behaviour (9: `u_dec_regs.ack` never reset; 92: `u_loader.drain` stuck at 1 in the stage write); hold repair puts delay cells on the scan_mode path to asynchronous resets.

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
