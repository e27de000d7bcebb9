# ldpc_decoder

A layered offset min-sum LDPC decoder for the IEEE 802.11 LDPC codes (lifting factors 27, 54 and 81, codewords up to 1,944 bits), built as one flat block on sky130hd for the chip's V2X demodulator. The RV32 control core drives it with custom instructions (one per block edge), LLRs stream in from the demapper, hard decisions stream out, and an AHB-Lite register file on the fabric clock holds configuration, status and counters. It has 27 check-node lanes around a 22-entry soft-value register file, six 256x32 posterior SRAMs and four 512x32 message SRAMs, runs dec_clk at 78 MHz and is signed off at an aged slow corner (ss, 1.60 V, 100 C, every delay and transition raised 6%).

![routed layout](runs/layout.png)

The block is **not signed off**. The table below gives two runs. Run 013 (`runs/013_write_back_retimed.rst`) was built on the previous machine by `make layout` from an empty build folder, 12 threads, with the RTL of commit `c066996` and the flow of commit `592582e` (those commits hold the content that run 013 was built from; the ECO script differs only in a comment), judged by a whole `signoff run` with `--record` (`runs/signoff.csv`, written by the sign-off command) and by the project's own checks. The run's verdict was SIGNOFF FAIL: 26 checks passed, DRC of the GDS among them, `slack` failed only on run 010's pending row with nothing left under it (the row is removed), `clocks` failed on 4 pins with no row yet (the row is added), and `electrical` was open on its row. Setup and hold are met in both modes at every corner. The misses are 5 slew pins and one SRAM read pin's load and 4 register clock pins over 150 ps at typical in sign-off, and the trunk rule and the peer-reset check among the project's own checks.

Run 014 (`runs/014_route_without_trunk_rule.rst`) rebuilds the same RTL on a newly installed machine from an empty build folder. Synthesis, placement and the clock tree repeat run 013 exactly, but the route stage stopped twice with GRT-0228 (a wrapped usage count in the global router after it had dropped the trunk rule from one net). Since commit `e3a7233` the route stage repairs on a global route made without the trunk rule and takes its guides from a fresh global route with it. Run 014 then reaches the antenna stage with no marker and no antenna violation, at -0.237 ns setup (TNS -1.024 ns) and +0.083 ns hold at ff after extraction. Its ECO stage ends at +0.023 ns setup aged and +0.090 ns hold at ff, and `make layout` wrote the final database, GDS and hand-off views. Its whole `signoff run --record` (`runs/signoff.csv` now holds its figures) gave SIGNOFF FAIL with 26 checks passed, DRC of the GDS (0 markers), LVS, routing, slack, rtl, equiv, gatesim, crossings, power and IR among them. Electrical (63 slew pins, one SRAM read pin's load) and clocks (4 pins at 154 ps at typical) were open on their rows, and antenna (2 nets) failed with no row at the time; the row is added. The table gives both runs.

RTL freeze: the RTL (`rtl/`) was frozen at `b7a9c1e`. It changed once since, at `fa7ced4`, for findings R13, R15 and R16 of a second review (`doc/design_review.rst`): the lifting factor is kept with each codeword buffer, hresetn resets the AHB slave directly, and an assertion checks that no pending bit outlives a codeword. It changed for the slack reports of runs 011 and 012 (`runs/012_write_back_select.rst`), with the cycle behaviour kept: the register file is read through a one-hot select register, and the lanes' changed flags are registered before their OR (both in `c066996`). It changed last at `1873086` for review finding R14: the register bridge has a reset handshake, and the decoder reset reaches the hclk side only through a synchronizer (`doc/interface.rst`). That change is not yet in a layout: run 013 and run 014 are built from `c066996`. Later RTL changes need a reason from a report, a review finding or a failing test.

## Targets

| target | specification | run 013 (previous machine) | run 014 (this flow) | from |
|---|---|---|---|---|
| Throughput, Z = 81, rate 1/2, 8 iterations | 3,000 cycles a codeword | 2,478 | 2,478 | sign-off, bench |
| dec_clk setup, aged corner | 12.82 ns | WNS +0.113 ns (func), +8.109 ns (shift) | WNS +0.025 ns (func), +8.069 ns (shift) | sign-off, slack |
| Hold | 50 ps uncertainty | WNS +0.086 ns at ff | WNS +0.090 ns at ff | sign-off, slack |
| dec_clk insertion delay, aged | 3.5 ns mean (3.325 to 3.675) | 3.575 ns | 3.575 ns | `check_clock_tree.tcl` on the final database |
| Skew | 0.6 ns | 0.574 ns aged, 0.304 ns tt, 0.206 ns ff | 0.553 ns aged, 0.299 ns tt, 0.206 ns ff | `check_clock_tree.tcl` |
| Trunk rule | no exception | every clock net in one piece; 1,150 of 3,872 trunk nets with met1 or met2 wire away from their pins | every clock net in one piece; 3,216 of 3,826 trunk nets with met1 or met2 wire away from their pins | `check_clock_trunks.py` |
| Clock-pin slew at typical | sign-off's 150 ps | 167 ps, 4 of 11,053 register clock pins over | 154 ps, 4 of 11,053 pins over | sign-off, clocks |
| Starting utilization | 45% | 45.1% | 45.1% | `check_floorplan.py` |
| Global-route overflow | 0 | 0 | 0 | route stage |
| Detailed-route markers | 0 | router's count 817 after the ECO | router's count 643 after the ECO | ECO log; sign-off's routing and LVS checks find no open or short in either run |
| DRC of the GDS | 0 | 0 | 0 | sign-off, drc |
| Antenna rule | no violation | passes | 2 nets over | sign-off, antenna |
| Max transition | 1.0 ns data, 0.5 ns clock | 5 pins over at the aged corner (worst 1.323 ns) | 63 pins over at the aged corner (worst 2.121 ns, a net loaded with 26 antenna diodes) | sign-off, electrical |
| Cells | about 37,000 (estimate) | 52,910 after synthesis (51,428 logic cells) at RF_DEPTH 22; 725,902 um2 routed | 52,910 after synthesis; 730,260 um2 routed | synthesis and sign-off |
| Power, sustained workload | (none) | 183.5 mW | 183.4 mW | sign-off, power |
| Static IR drop | 2% per rail | 0.05% on VPWR | 0.05% (0.84 mV) on VPWR and VGND | sign-off, ir |

## Status

Closed:
- Specification, interface, review table, reference model and the searched firmware schedule (2,474 cycles a codeword in the model).
- Full RTL and the self-checking testbench, 12 runs; mutants and coverage in CI (two survivors listed below). RTL at `1873086`.
- Review finding R14: `make peer-reset-paths` finds every path from each domain's reset into the other domain ending at a synchronizer's first stage, on the synthesized netlist of `1873086` (65 endpoints before), and fails on a netlist with one synchronizer stage left out (`make peer-reset-paths-fault`). The bench checks the bridge's reset handshake (both resets together, a second decoder reset during the handshake, accesses as BRIDGE clears and in the first hclk cycles after hresetn); `signoff run --only crossings` passes on that synthesized netlist.
- The flow from synthesis to a final database, GDS, netlist, abstract, parasitics and timing view of the full design (`make layout`, about 4.5 hours at 12 threads): all ten SRAMs upright, repair on global-route parasitics before the detailed route, global routing without overflow, every clock net in one piece after each stage that routes again (the trunk nets are laid again from their guides in every detailed route after the first), the ECO stage's skew and insertion trims and port buffers, and the clock nets' one-point wires drawn.
- In run 013's sign-off these checks pass: lock, design, size, bench (12 runs), structure, coverage, equiv, crossings, placement, gatesim (24 of 24), grid, mutants, antenna, macros, parasitics, slack (setup and hold in both modes at every corner), corners, power (183.5 mW), exceptions, constrained, sdc, rtl, ir, routing, LVS, DRC of the GDS and goals.
- The project's own checks on run 013's final database: floorplan and scan targets (8 of 8), insertion delay and skew at each corner, drawn wire stubs, the scan shift through all 40 chains of the routed netlist, and the four-state reset simulation. Each own check fails on its damaged input (`make own-faults`, run 013).

Open (each miss of sign-off or of an own check is a row in `signoff/pending`):
- The RTL of `1873086` (review finding R14) is in no layout yet: run 014 was built from `c066996` with the flow of `e3a7233`.
- Antenna rule: 2 nets over the ratio after the ECO's two antenna rounds in run 014 (run 013 had none).
- Electrical: in run 014, 63 pins over the slew limit at the aged corner, worst 2.121 ns on a net that the ECO's antenna rounds loaded with 26 diodes, then post SRAM 0 addr0[7] at 1.32 ns (a net it shares with post SRAM 1) and register-file inputs at 1.31 ns; message SRAM 0's read pin dout1[7] drives 49.23 fF against its 27.56 fF. Run 013 had 5 slew pins and one SRAM read pin over. Read in run 014's database, three of the seven nets run 3.3 to 4.8 times their pins' half perimeter along guides from the global route with the trunk rule (the worst 2,775 um for 576 um), which the ECO's repair, working from each net's Steiner estimate, cannot see; the others are SRAM nets of 1,100 to 1,300 um (`runs/014_route_without_trunk_rule.rst`). The ECO stage now buffers each such net at its driver and routes it again; no run has this change yet.
- Clock-pin slew at typical: 4 of 11,053 register clock pins reach 154 ps against 150 ps in run 014 (167 ps in run 013; run 011 had none over). They share one leaf whose sdlclkp_4, the library's largest clock gate, drives 40 fF of wire. The ECO stage now gives a leaf whose gate output is slower than 0.25 ns at the aged corner a copy of its gate for half of its registers; no run has this change yet.
- The trunk rule: every clock net is in one piece, but 3,216 of 3,826 trunk nets have met1 or met2 wire away from their pins in run 014 (1,150 of 3,872 in run 013), mostly 5 to 14 um beside a pin; the detailed router has no layer limit for a net. Rerouting the trunks with met3 and met4 as the only routing layers was tried on run 011's routed database: the first pass reached 53,000 markers and was stopped.
- The ECO stage's detailed route: on runs 013 and 014 (the same pin) it first stopped with DRT-1231 on a pin whose net it had not touched (the stage now removes that net's wire and routes again), and its router then reported 817 markers in run 013 and 643 in run 014, above post SRAM 4's pin face and, in run 014, among the lanes at x = 1,000 to 1,100 um, y = 500 to 600 um, where in run 013 it had resized five o21ai cells among 350 antenna diodes. Sign-off's routing and LVS checks find no open or short there in either run, and DRC of run 013's GDS finds nothing.
- Known weaknesses: register-file entry 21 is never used by a test case; two mutant survivors at `7129c76` change no port behaviour that we have found (90: `u_issue.issue_next` stuck at 1 in the message read enable, which adds message SRAM reads that no lane uses; 92: `u_loader.drain` stuck at 1 in the stage write), and neither is proved equivalent; hold repair puts delay cells on the scan_mode path to asynchronous resets; the first detailed route of run 013 stopped at its cap of ten passes with 45 markers, which the antenna stage's route cleared.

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
