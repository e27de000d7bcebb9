Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and had only the requirements and the plan. Findings R1 to R11 came from that round, each with a failing case, and the plan was fixed before the RTL was written. R12 came from the first detailed route. R13 to R18 came from a second review of the plan by the same method during layout work, and each was checked against the design as it then stood. R19 to R28 came from a third review of the plan by the same method after the issue port and CONFIG rules changed, and each was checked against the design as it then stood. R29 came from the sign-off of run 022, the first layout after that change. R30 to R38 came from a fourth review by the same method, of the documents only, after the issue port's waits moved behind the port for R29. The last column names the testbench run, assertion or flow run that covers the finding. Bench runs are the ``+test=`` entries of ``design.json``, and assertions sit in the RTL module named.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A pass of 24 row-cycles followed by one of 21 with no stall: two write-backs overlap on the single write port and three sets of minima are live.
     - serious
     - Issue rule 2 holds pass B until its last row-cycle is at least L_A cycles after pass A's last, so write-backs run one at a time.
     - Assertions in ``ldpc_writeback`` (one write-back at a time, minima set not accumulated during its own write-back) and ``ldpc_lanes`` (``refill_after_read``); runs ``workload``, ``split``, ``early``.
   * - R2
     - Layer 0 to layer 1 at Z = 81, column 0: the pending bit cleared one edge before the macro captured the write, and the next read of the row was captured at that edge.
     - serious
     - The pending bit clears at the edge at which the SRAM captures the write.
     - Assertions in ``ldpc_sram_256x32`` and ``ldpc_sram_512x32`` (ports 0 and 1 never capture one address at one edge) and in ``ldpc_issue`` (no row-cycle issued on a pending row); run ``scoreboard`` with back-to-back shared columns, also replayed from buffer 1.
   * - R3
     - With an 8-cycle write latency and the plan's first ordering rule the sustained run needs 2,950 to 3,050 cycles a codeword.
     - serious
     - Write latency cut to 5 cycles, and the firmware's edge and sub-row order is searched with the stall formula. The model reports the schedule's cycle count against 3,000 with 5% margin.
     - ``model/schedule.py`` (figure in ``schedule.rst``) and run ``workload`` (FIGURE codeword_cycles, held to 3,000 by the limits).
   * - R4
     - A codeword converges at iteration 3 and squashed write-backs leave pending bits set, so the next edge waits for ever. A stop at the last marker squashed the other buffer's first layer.
     - serious
     - Every row-cycle carries its buffer, squashed row-cycles pass their write-back slot with write enables off and clear their pending bits, and the codeword's later EDGEs are dropped until FINISH.
     - Run ``early`` (stop at the first, a middle and the last iteration, and a codeword that never converges, in one stream), compared with the model.
   * - R5
     - At Z = 81 beat 10 carries values 80 to 87 and a stage of 81 values cannot take it, so llr_ready stays low.
     - serious
     - The loader stages Z + 7 values and carries the overflow into the next column.
     - Runs ``z27``, ``z54``, ``workload`` (every lifting factor) and ``backpressure`` (gaps on llr_valid).
   * - R6
     - The LLR source pauses after column 10 and firmware starts decoding, or the sink holds hd_ready low and the loader overwrites rows not yet unloaded.
     - serious
     - Buffer states in hardware: START waits for a full buffer and the loader waits for a free one.
     - Run ``backpressure`` (hd_ready low for hundreds of cycles, LLR gaps) and the assertions on buffer-state changes in ``ldpc_buffers``.
   * - R7
     - hresetn asserts 5 ns after an AHB write toggles the request, and the dec_clk side loads held data that the reset cleared.
     - serious
     - Held data carries no reset, request and acknowledge return to idle when either domain resets, and the specification states each one-sided reset.
     - Runs ``dec_reset`` and ``h_reset`` (reset alone in mid-traffic and mid-access, and an access in the first cycle after release).
   * - R8
     - The whole-iteration stop rule stops one iteration late and never in the last iteration.
     - minor
     - A sliding window of the last M passes ending at a write-back, stated identically in the specification and the model.
     - Run ``early``, every result word compared with the model.
   * - R9
     - Counting standard cells alone over the free area, 45% gives 3.38 mm2, in which the ten macros and their channels do not fit.
     - serious
     - Utilization counts cells and macros over the core less the keep-out. The outline is derived from the synthesized cell area.
     - The floorplan check in CI (utilization, keep-out, pin sides, macro orientation) and the first global route.
   * - R10
     - Write registers beside the SRAMs put the write one cycle after the plan said, 9 cycles after the last read.
     - serious
     - No write registers: inverse rotation and flight land on the macro's pins, and the first write is captured 5 cycles after the last read.
     - Assertion in ``ldpc_writeback`` (the first write of a pass is captured 5 cycles after its last read) and placed timing of the write path at the aged corner (run 003).
   * - R11
     - One clock gate per register-file entry drives 243 flip-flops along the whole lane band and needs a buffered double-width subtree.
     - minor
     - One gate per entry and lane group, so each gated net is a leaf net inside its group.
     - The per-net clock report and the clock transition limit at every corner.
   * - R12
     - Found at the first detailed route (run 008), after the review. The three SRAMs turned by 90 degrees stand with their met4 data pins (0.38 x 1.06 um) on a vertical face, so met4 must reach each pin sideways. The router leaves 221 markers there (NS Metal and spacing to the macro's met4 obstruction) and none at the seven upright SRAMs.
     - serious
     - Every SRAM stands upright (R0 or MX). Letting the router drop vias inside the turned pins from met3 had changed nothing (run 008). The upper east SRAM now faces north, away from the middle of the die, and the floorplan check asks for upright SRAMs with read pins away from the nearest die edge.
     - Run 009: the first detailed route ends with no marker after eight passes. Sign-off's routing and drc checks.
   * - R13
     - Second review. The stop rule fires on pass A's last write while pass B has issued 18 of its 21 row-cycles. If B's last EDGE were dropped, B would never reach its last read, its write-back slots would never come, its pending bits would stay set and the next codeword in the buffer would wait for ever.
     - serious
     - Already handled in the RTL: EDGEs after a stop are dropped only from the next pass boundary, so a partly issued pass is issued to its end and written back with write enables off. The specification now states it, and ``ldpc_issue`` asserts that no pending bit of a buffer is set when its result is produced.
     - Runs ``early``, ``z27``, ``z54`` and ``split`` (stops with a pass partly issued, up to 14 of its row-cycles, followed by another codeword in the same buffer). With EDGEs dropped at once after a stop the ``early`` run leaves 14 rows pending and stops on an assertion.
   * - R14
     - Second review. Each domain sees the other's reset through a reset synchronizer, whose output asserts asynchronously. On the hclk side that output also feeds the request flip-flop, the read-data register and ahb_hrdata directly, so a dec_clk reset that lands near an hclk edge can leave the AHB side in a mixed or metastable state.
     - serious
     - The bridge has a reset handshake. The decoder reset reaches the hclk side only as an offline flag, a dec_clk register read there through a two-flop synchronizer. The hclk side abandons an open access when it sees the flag and acknowledges with no request left, and the dec_clk side serves again only after the acknowledgement has held for eight dec_clk cycles, longer than an acknowledgement left from an earlier reset can last. The raw indication and the hclk side's reset synchronizer are removed. A read cut by dec_rst_n can now return the value from before the reset, and the specification says so.
     - ``make peer-reset-paths`` on the synthesized netlist: every path from each domain's reset into the other domain ends at a synchronizer's first stage or at the fabric reset's own synchronizer (``make peer-reset-paths-fault`` fails on a netlist with one stage left out). Runs ``dec_reset`` and ``h_reset`` (both resets together, released in either order, and a second dec_rst_n during the handshake).
   * - R15
     - Second review. hresetn was released through a reset synchronizer, so an address phase in the first cycle after hresetn rose was accepted by the fabric while the slave was still in reset and the write was lost.
     - serious
     - hresetn is released synchronously to hclk, as AHB defines it, and resets the slave directly. Its release is timed by recovery and removal checks with the AHB input budget.
     - Run ``h_reset`` (a CONFIG write and an ID read in the first cycle after hresetn rises).
   * - R16
     - Second review. Nothing tied the lifting factor to a codeword buffer. With buffer 0 decoding at Z = 81 and a Z = 27 codeword loading into buffer 1, CONFIG could be right for only one of them.
     - serious
     - The loader takes the lifting factor with a codeword's first LLR beat and the buffer keeps it for decoding and unloading. Instructions behind a START are decoded only once it has executed.
     - Run ``mixed_z`` (codewords of Z = 81 and 27 back to back, CONFIG written while the previous codeword decodes).
   * - R17
     - Second review. A leaf net was any net with only register, SRAM or clock-gate clock pins as loads, so a buffer driving twenty register-file clock gates counted as a leaf and could be routed at single width on met1 and met2 with a clean report.
     - serious
     - A leaf net has only register and SRAM clock pins as loads. A net that drives a clock gate or a clock buffer is a trunk net, in the flow's rule and in the per-net report.
     - ``tests/clock_tree_fault.sh``: a damaged net that feeds only clock gates must fail the trunk report.
   * - R18
     - Second review. A 10% derate on the SRAMs' typical view cannot stand for slow silicon at 1.60 V and 100 C on the half-cycle read.
     - serious
     - At the aged and fast corners the SRAM views are the typical view scaled by the kit's median cell delay ratio to typical (2.60 aged, 0.70 fast), with 10% OCV on top. The figures are marked as estimates.
     - Every timing run from run 009 on, and sign-off's timing check.
   * - R19
     - Third review. At Z = 81 the LLR source stops after beat 100 of the next codeword, for example on a packet abort. FINISH k is taken and START k+1 is offered, its buffer never fills and iss_ready stays low. The core cannot withdraw iss_valid, so it is held and cannot take the interrupt for the abort. After a dec_rst_n pulse the START waits again. A first START issued before the demapper starts, or an unused code with bit 0 set, waits the same way.
     - serious
     - START waits for a full buffer in the issue stage, and only a completed load ends the wait. The port takes two more instructions and then holds the core. The firmware in the integration notes starts the demapper first and issues START only once STATUS shows its buffer full. Unused codes never wait.
     - Run ``backpressure`` (START waits at the port while the LLR source pauses). The firmware rule has no test yet.
   * - R20
     - Third review. dec_rst_n alone, three cycles after FINISH k is taken while its write-backs run: no result ever comes. dec_rst_n after beat 100 of 243 with the source still streaming: the loader takes beat 101 as value 0 of a new codeword and stays misaligned.
     - serious
     - The specification now states that instructions taken before the assertion have no further effect, so a FINISH taken then returns no result, and that the loader takes the first beat after the release as value 0 of a codeword. The integration notes ask for dec_rst_n together with the reset of the core's coprocessor interface and of the LLR source, or for a source that restarts at a codeword boundary.
     - Run ``dec_reset`` (assertion with a codeword half loaded, every stream restarted at a codeword boundary). A FINISH cut by the reset has no test yet.
   * - R21
     - Third review. The integration notes say the AHB side trusts its acknowledge synchronizer from the third hclk edge after hresetn's release, but an acknowledge sampled at that edge reaches the slave's logic only after the fourth, so the upper end of the hclk range may rest on the wrong edge.
     - none
     - No change to the bound. In ``ldpc_ahb_regs`` a request is raised at the fourth edge at the earliest (``settle[2]``) and completed at the fifth on the acknowledge sampled at the third, so that sample must find the stale acknowledge gone, as derived. The notes now name these edges. A simulation of the block with hresetn pulsed for 1 ns and released 10 ns after an hclk edge gave no stale read in 130 trials at 62.5 MHz and one at 63.5 MHz, against 63.2 MHz from this edge without cell and wire delays.
     - No test yet.
   * - R22
     - Third review. The hclk range gives each crossing 1 ns for wire and setup and leaves out the launching flip-flops' clock-to-output, the request's reset-to-output and the hresetn tree. With them the upper end is about 57 MHz.
     - minor
     - The derivation takes 0.88, 0.64 and 0.84 ns from the aged Liberty and 3.0 ns for hresetn to the hclk registers from run 022's timing model. The upper end falls to 54.0 MHz and the lower end rises to 41.3 MHz, so the range is 42 to 54 MHz, with 50 MHz 1.5 ns and 4.2 ns inside it. The count leaves three dec_clk cycles of margin at the lower end, not four.
     - No test yet.
   * - R23
     - Third review. At Z = 81 and rate 5/6 the decoder leaves about 10 cycles a codeword free on each posterior port for 72 loader writes and 60 unloader reads, so START waits for its buffer and the model's 1,906 cycles are not reached.
     - minor
     - ``schedule.rst`` lists the free cycles of each code against the loader's and unloader's rows. At rate 5/6 the sustained figure is set by loading and unloading, at least 1,968 cycles a codeword from the load on port 0. The figure is derived.
     - No test yet. No bench case runs a sustained stream at rate 5/6.
   * - R24
     - Third review. The specification says only START and FINISH can wait at the port and also that iss_ready is low while the queue is full, when an EDGE waits too.
     - minor
     - iss_ready comes from a flip-flop and is low only while the queue is full. START and FINISH wait behind the port, in the issue stage (R29).
     - No test yet.
   * - R25
     - Third review. The first transfer after dec_rst_n is given as a fixed edge, but dec_rst_n is asynchronous to dec_clk and a release near an edge can be taken an edge late.
     - minor
     - The interface gives the third edge for iss_ready and llr_ready, or the fourth when the synchronizer takes the release late. A simulation over 200 release phases gave the third edge every time. RTL simulation has no recovery window, so the late case is not simulated.
     - No test yet.
   * - R26
     - Third review. The port checks of the integration notes cover registered arcs only and leave out the path from iss_instr[12] and [13] to iss_ready. The interface does not forbid a core that forms iss_valid or iss_instr from iss_ready, which would close a loop.
     - minor
     - iss_ready now comes from a flip-flop (R29), so the issue port has no arc from an input to an output and the core may form iss_valid from iss_ready. ``scripts/integration_tables.py`` lists any combinational arc of the timing model with the margin that its two budgets leave.
     - Run 023: sign-off's slack check passes at every output endpoint. The generated tables are still those of run 022's views, which list the former arc.
   * - R27
     - Third review. A CONFIG write cut by dec_rst_n or hresetn completes with OKAY and may not take effect. Firmware that waits only for completion then lets the demapper start with CONFIG at its reset value.
     - minor
     - The firmware reads CONFIG back and compares it before the demapper starts. The order table states that a write in flight when the first beat is taken gives the codeword the old or the new CONFIG whole, because ``ldpc_loader`` takes both fields at one edge.
     - Run ``dec_reset`` (a CONFIG write cut by dec_rst_n is dropped and CONFIG reads its reset value after the release). The read-back has no test yet.
   * - R28
     - Third review. "BRIDGE reads 0 between 200 and 280 ns after dec_rst_n rises" does not follow from the stages of the bridge, which give about 183 to 229 ns.
     - minor
     - The interface derives the window from ``ldpc_reset_sync``, ``ldpc_dec_regs`` and ``ldpc_ahb_regs``. The offline flag falls at the twelfth dec_clk edge after the release and BRIDGE clears at the third hclk edge after that, 11 T_d + 2 T_h to 12 T_d + 3 T_h plus about 3 ns of crossings, or 181 to 217 ns at 78 and 50 MHz. A simulation over 200 release phases gave 181.9 to 213.6 ns without cell delays.
     - No test yet.
   * - R29
     - Run 022 after the ECO: the path from iss_instr[12] through the input port buffer, three gates and the output port buffer to iss_ready takes about 1.0 ns at the aged corner, against the 0.82 ns that the two 5.8 ns issue budgets and the 0.4 ns setup uncertainty leave. Setup misses by 0.190 ns. Every cell size on the path (-0.310 ns at best) and one a221oi in place of the three gates (-0.398 ns at best) leave it short.
     - serious
     - iss_ready is the queue's registered room. A START that opens a codeword waits in the issue stage for a full buffer, and a FINISH waits there while an earlier FINISH's result is still to be produced. A result is produced only while res_valid is low, so results stay in order, and res_ready reaches no logic but res_valid. Because START can be taken before its buffer is full, a codeword takes CONFIG as it stands in the first cycle in which its first beat is offered.
     - Sign-off's slack check on run 023: every output endpoint meets. Bench runs ``mixed_z`` (START taken with its buffer free, CONFIG kept by a waiting first beat) and ``ahb`` (FINISHes behind an untaken result).
   * - R30
     - Fourth review. The specification's firmware procedure gave no earliest point for the CONFIG write of the next codeword. Written while the previous codeword's beats are still queued at the demapper, it reaches that codeword when its first beat is offered.
     - serious
     - The firmware writes CONFIG for a codeword once the loader has taken the previous codeword's first beat, which STATUS shows (its buffer loading, full or decoding, or its result returned).
     - Bench run ``mixed_z`` follows the procedure. Firmware that breaks it has no test.
   * - R31
     - Fourth review. llr_valid may fall after a first beat is offered and before it is taken. The documents left open whether the CONFIG of the first offer is kept.
     - serious
     - The specification states that the beat keeps the CONFIG of its first offer until it is taken, also when llr_valid falls in between.
     - No test yet.
   * - R32
     - Fourth review. After dec_rst_n an LLR source that restarts at a codeword boundary offers its first beat before the firmware can write CONFIG again, so the codeword takes CONFIG's reset value.
     - serious
     - The integration notes state the outcome. Firmware that needs another CONFIG holds the demapper until its write has been read back, as for every codeword.
     - No test yet.
   * - R33
     - Fourth review. The integration notes and the hand-off views still described the former port, with a combinational arc from iss_instr to iss_ready, while the interface lets the core form iss_valid from iss_ready.
     - serious
     - The hand-off views and the integration notes' figures are made again from the layout of the change.
     - ``make handoff`` on that layout and the generated tables.
   * - R34
     - Fourth review. The early-stop text said the cycle at which squashing starts is free. A squash that started after the next pass's first write would change posterior values, and dropping EDGEs inside a pass would leave pending bits set.
     - serious
     - The specification states that every write-back slot after the stop pass's last one has its write enables off, and that dropping starts at the first pass boundary after that slot. Only the start of dropping is free.
     - Bench runs ``early`` and ``workload`` (stop pass and result checked against the model).
   * - R35
     - Fourth review. The interface's reset paragraph still let iss_ready rise only for an instruction that may be taken.
     - minor
     - The parenthesis is gone. Out of reset, iss_ready is low only while the queue is full.
     - Bench run ``dec_reset`` (ports after the release).
   * - R36
     - Fourth review. The specification said a waiting START or FINISH holds the instructions behind it in the queue, and also gave n+3 for FINISH.
     - minor
     - A waiting START holds them in the queue (n+2), a waiting FINISH in the first decode register and the queue (n+3).
     - No test yet.
   * - R37
     - Fourth review. The buffer table let a buffer leave the free state at an offer made while it was still unloading, and FINISH outcomes lacked edges: STATUS bit 8 falls when FINISH executes, a FINISH without a codeword waits behind an untaken result, and res_valid has no edge when FINISH executes late.
     - minor
     - The buffer table, STATUS bit 8, the order table and the FINISH section give those edges.
     - No test yet.
   * - R38
     - Fourth review. A STATUS read showing the buffer full, made before a dec_rst_n, lets the firmware issue START after the release while the LLR source waits to be started, so the core is held. The former port held it in the same way.
     - serious
     - The integration notes state that a STATUS read from before a dec_rst_n does not count.
     - No test yet (a firmware rule).
