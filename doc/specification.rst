LDPC decoder specification
==========================

The ``ldpc_decoder`` block decodes the quasi-cyclic LDPC codes of IEEE 802.11 (High Throughput PHY, LDPC coding) by layered offset min-sum with an exact early stop. It is one flat level on sky130hd with ten SRAM macros. The chip's RV32 control core drives it with custom instructions: the firmware holds the base matrices and the layer schedule and issues one instruction per block edge. LLRs stream in from the demapper, hard decisions stream out, and an AHB-Lite register file on the fabric clock holds configuration, status and counters.

This document states the function, the pipeline and the physical plan. Ports, registers and the order rules at every shared resource are tabulated in ``interface.rst``.

Codes and data layout
---------------------

The block handles lifting factors Z = 27, 54 and 81 with 24 block columns, so a codeword has 24 x Z values (648, 1296 or 1944 bits). Every base-matrix entry p connects check node j of its block row to variable (j + p) mod Z of its block column.

We process 27 lanes a cycle. With S = Z / 27 (1, 2 or 3), value k of block column c is stored in posterior row ``c*S + (k mod S)`` at lane ``k div S``. A shift s = q*S + t (t < S) then reads, for output sub-row r, posterior row ``c*S + ((r + t) mod S)`` rotated by ``q`` lanes, or by ``q + 1`` when r + t >= S (taken mod 27). Lane l of the rotated row holds the value for check node ``l*S + r`` of the block row. One such row of 27 lanes through the datapath is a row-cycle.

Quantization
------------

==========================  ======  ========================================
value                       width   format
==========================  ======  ========================================
LLR at the port             7 bits  two's complement, -64 is taken as -63
posterior P                 7 bits  two's complement, saturated to [-63, 63]
check message R             4 bits  sign and magnitude, value (-1)^s x m
variable message Q = P - R  8 bits  two's complement, range [-70, 70]
minima                      3 bits  magnitude of Q saturated to 7
offset                      3 bits  CONFIG.offset, reset value 0
==========================  ======  ========================================

A positive value favours bit 0. The hard decision of a value is its sign bit (1 when negative, 0 for zero).

Check-node update
-----------------

Each check node is updated once per pass (see below). For every row-cycle of the pass the lane of the check node computes Q = P - R and stores Q and the hard decision of P in the register file entry of the row-cycle. It also updates the check node's running state:

- The first row-cycle of the check node in the pass loads min1 = ``|Q|``, idx = entry, min2 = 7, sign = sign(Q), parity = hd(P).
- Each later row-cycle sets min2 = min1, min1 = ``|Q|``, idx = entry when ``|Q|`` < min1, and otherwise min2 = ``|Q|`` when ``|Q|`` < min2. sign and parity are XORed with sign(Q) and hd(P).

Here ``|Q|`` is the magnitude saturated to 7. At write-back, entry e of the check node gives

- m = min2 when e = idx, else min1, and m' = max(m - offset, 0)
- R' = (sign XOR sign(Q_e), m'), stored in the message row of the entry (a sign of 1 with m' = 0 stands for zero)
- P' = sat7(Q_e + R'), written back to the posterior row that was read

The first iteration reads every R as zero (the EDGE instruction's ``zero`` flag), so stale messages of an earlier codeword are never used.

The offset resets to 0. The model's study in ``schedule.rst`` found that with 3-bit minima an offset of 1 raises the frame error rate from 0.03 to 0.20 at 2.5 dB, because it removes a large part of messages that are at most 7. The register keeps the offset for other LLR scales.

Passes and the schedule
-----------------------

A pass is the group of row-cycles whose Q values sit in the register file together, at most RF_DEPTH = 22 row-cycles. RF_DEPTH was set from the first synthesis, within the accepted range of 22 to 32, to come nearest the planned cell count (``runs/``). Each pass covers whole check nodes: every edge of a block row for a set of output sub-rows. At Z = 81 and rate 1/2 a block row of degree 7 is one pass of 21 row-cycles, and a block row of degree 8 is split into passes of 16 and 8 row-cycles. A block row that does not fit is split by sub-row into two or three passes, which touch disjoint check nodes and disjoint posterior rows. The firmware marks the last edge of each pass.

The firmware chooses the order of edges and sub-rows inside each pass. The model searches that order with the stall rules below and reports the cycle count of the schedule (see ``model/README.rst``).

Instructions
------------

The issue port takes a 32-bit instruction and two 32-bit operands. Only ``funct3`` (bits 14:12) is decoded. Instructions are taken in order, one a cycle at most.

=======  ======  ============================================================
funct3   name    operation
=======  ======  ============================================================
0        EDGE    one block edge, expanded into one row-cycle per selected sub-row
1        START   opens a codeword in the next buffer in decode order
2        FINISH  closes the codeword and returns its result on the result port
others           accepted and ignored
=======  ======  ============================================================

EDGE operands:

=============  ======================================================================
field          meaning
=============  ======================================================================
opa[6:0]       shift s, 0 <= s < Z
opa[12:8]      block column c, 0 to 23
opa[24:16]     message row of sub-row 0 (sub-row r uses this row + r)
opb[2:0]       sub-row mask: bit r selects output sub-row r
opb[5:4]       first sub-row; the selected sub-rows are expanded from it upwards, wrapping
opb[8]         last edge of the pass
opb[9]         zero: read every check message of this edge as 0 (first iteration)
=============  ======================================================================

START operands: opa[4:0] is the number of information columns (12, 16, 18 or 20), which the unloader sends, and opa[13:8] is M, the number of passes in one iteration (3 to 63).

FINISH returns one result word once every write-back of the codeword has ended. res_valid rises at the edge after the one that captures the codeword's last write-back slot, or at the edge that ends the cycle after the one in which FINISH executes when that is later, and in either case not in a cycle in which res_valid is high. A FINISH without a codeword sets res_valid at the edge that ends the cycle in which it executes.

==========  ===================================================================
bits        meaning
==========  ===================================================================
31          decoded: the early-stop rule fired
30          no codeword was open (FINISH without START); other fields are 0
16          buffer of the codeword
15:0        passes written back for the codeword, up to and including the stop
==========  ===================================================================

An EDGE outside an open codeword, or after its early stop, is taken and dropped. iss_ready comes from a flip-flop and is low only while the queue ahead of the issue stage is full, so the port takes every code alike. START and FINISH wait behind the port, in the issue stage. A waiting START holds the instructions behind it in the queue, and a waiting FINISH in the first decode register and the queue:

- A START that opens a codeword waits until its buffer is full. Only the loader completing that buffer ends the wait. After dec_rst_n the START waits for a codeword loaded anew.
- A FINISH waits until the codeword's last row-cycle has issued, and while the result of an earlier FINISH is still to be produced. A FINISH without an open codeword also waits while res_valid is high.

The result register holds one untaken result and the issue stage one FINISH whose result is still to be produced, so results leave in order and none replaces an untaken one. A result is produced only in a cycle in which res_valid is low, so a result taken at an edge is followed by the next one at the second edge after it at the earliest. Unused codes are taken and ignored and never wait for a buffer or a result.

A START that reaches the issue stage while a codeword is open (a START executed, its FINISH not yet) is dropped. The core must use the block's own order: START, the EDGEs, FINISH.

Each pass must hold at most RF_DEPTH row-cycles and M must be at least 3. A message row has no pending bit: it is read again one iteration later, at least three passes on, and issue rule 3 holds that pass until the write-back of the pass that wrote the row has ended.

Pipeline
--------

Row-cycle n is issued in cycle 0. The posterior and message addresses reach the SRAMs' read ports in that cycle.

=======  ==========================================================================
cycle    stage
=======  ==========================================================================
0        issue: scoreboard check, read addresses to the macros (captured at the edge ending cycle 0)
1        SRAM read, data after the falling edge, captured in registers beside each SRAM's read pins
2        flight and rotation into the rotator's output registers at the lanes; messages fly to the lanes
3        lane: Q = P - R, minima update, Q written to register file entry
t+4+i    write-back of entry i (t = cycle 0 of the pass's last row-cycle): read entry, R', P' into registers
t+5+i    inverse rotation and flight to the SRAMs' write pins; captured at the edge ending t+5+i
=======  ==========================================================================

A pass's first updated row is written 5 cycles after its last read. Write-back never stalls and has the write ports first. The next pass refills the register file behind the read-out: its entry i is written in the same cycle as, or after, the read-out of the old entry i. Each lane holds two sets of minima for up to three sub-rows, one accumulating and one writing back.

Issue rules
-----------

Instructions wait in a queue of two entries and two decode registers ahead of the issue stage, which holds the row-cycle to issue and the one behind it. iss_ready is low only while the queue is full. While a rule below holds a row-cycle of instruction n, the port still takes instructions up to n+5, or fewer when EDGEs in the issue stage expand into two or three row-cycles. While a START or a FINISH waits in the issue stage as instruction n, the port takes instructions up to n+2 (n+3 for FINISH).

A row-cycle is held in the issue stage while any of these holds:

1. Its posterior row is pending. A pending bit per posterior row (256) is set when the row's read is issued and cleared at the edge at which the SRAM captures the row's write, never earlier.
2. It is the last row-cycle of pass B and fewer than L_A cycles have passed since the last row-cycle of the previous pass A (L = row-cycles of a pass). Write-backs then never overlap.
3. It is the first row-cycle of a pass and three earlier passes have ended their reads but not their write-backs.

The stall at a pass boundary is therefore d = max(0, L_A - L_B, max over rows shared by A and B of (5 + i - k)), with i the row's position in A and k its position in B, plus the effect of rule 3, which does not bind when every pass has at least 4 row-cycles.

Early stop
----------

Passes of a codeword are numbered 1, 2, ... in issue order. At the end of the write-back of pass p the codeword is declared decoded when

- p >= M, and
- every check node of passes p-M+1 to p had even parity of the hard decisions it read, and
- no write of passes p-M-1 to p (those that exist) changed a hard decision.

Rule 3 of the issue rules guarantees that no write older than pass p-M-1 can land after the first read of pass p-M+1, so every value read in the window equals the value left in the buffer. The rule cannot declare a non-codeword decoded. It depends only on pass order, never on stalls, so the model gives the same pass for every timing of the issue port. A codeword that converges during its last allowed iteration is reported decoded only if a whole window closes before the last pass ends; otherwise FINISH reports it not decoded with every pass counted.

When the rule fires, the codeword's remaining row-cycles are squashed: each still passes its write-back slot with its write enables off and clears its pending bit, and it is not counted in the result. The rule usually fires while the next pass is partly issued. That pass is issued to its last EDGE, so its write-back slots are timed from its last read like any other, and the issue stage accepts and drops the codeword's later EDGEs only from the next pass boundary until FINISH. Every write-back slot of the codeword after the stop pass's last one has its write enables off. The issue stage starts to drop EDGEs at the first pass boundary that it reaches after that last slot, so the cycle at which dropping starts is free. The result word and the unloaded bits do not depend on it. Every issued row-cycle therefore retires, and when FINISH produces the result no pending bit of the buffer is set. Nothing of the other buffer is touched.

Codeword buffers
----------------

The posterior store has two buffers of 128 rows (buffer b at rows 128b to 128b+127, 72 used at Z = 81). Loader, decoder and unloader each take the buffers in the order 0, 1, 0, 1 and so on. Each buffer has a state:

=====  ==========  =========================================================
code   state       left when
=====  ==========  =========================================================
0      free        at the edge that ends the first cycle in which the buffer is free, is the loader's next buffer and a codeword's first LLR beat is offered
1      loading     the last row of the codeword is written
2      full        START of the codeword executes in the issue stage
3      decoding    the FINISH result is produced
4      decoded     the unloader takes the buffer
5      unloading   two edges after the last hard-decision word is accepted
=====  ==========  =========================================================

Loader and unloader use the SRAM ports only in cycles that the decoder leaves free: the loader writes in cycles without a write-back write, and the unloader reads in cycles without an issued read.

Loading and unloading
---------------------

LLRs arrive in beats of eight values (value i in llr_data[7i+6:7i]) in codeword order (value c*Z + k is bit k of block column c). A codeword is exactly 81 x S beats. The loader holds up to Z + 7 values, so a beat that straddles two block columns is taken whole and its overflow starts the next column. When a column is complete it writes the column's S rows.

The unloader reads the information columns (0 to info columns - 1) of the decoded buffer, takes the sign bit of each lane, and sends the hard decisions as 32-bit words: bit b of word w is information bit 32w + b, with information bit c*Z + k from column c. The last word is padded with zeros and marked by hd_last.

Configuration, status and resets
--------------------------------

CONFIG (lifting factor and offset) lives in the dec_clk domain. A codeword takes CONFIG whole, lifting factor and offset, as it stands in the first cycle in which the codeword's first LLR beat is offered, also when that beat then waits for a free buffer. The beat keeps that CONFIG until it is taken, also when llr_valid falls in between. The buffer that the beat takes keeps both for that codeword's decoding, and the lifting factor also for its unloading. A CONFIG write is therefore used by every codeword whose first beat is first offered after the write has completed, and by none whose first beat was offered before the write started. It never changes a codeword whose first beat has been offered, whatever STATUS shows or the issue port has taken. Codewords of different lifting factors or offsets can follow each other without a pause: firmware writes CONFIG for a codeword once the loader has taken the previous codeword's first beat (STATUS shows that codeword's buffer loading, full or decoding, or its result has been returned), waits until the AHB write has completed, and only then lets the codeword's first beat be offered. An instruction after a START is decoded with the lifting factor of the buffer that the START opens. The AHB-Lite slave on hclk reaches CONFIG, the status and the counters through a four-phase handshake with held data. The held data carries no reset.

=============================  ===========================================================================
event                          effect
=============================  ===========================================================================
dec_rst_n alone                every dec_clk register returns to reset: buffers free, pending bits clear, pipeline empty, CONFIG to its reset value, counters zero. SRAM contents are kept but unused. Instructions taken before the assertion have no further effect, so a FINISH taken then returns no result, and a codeword partly loaded is lost. After the release the loader takes the first beat offered as value 0 of a new codeword. iss_ready, llr_ready, res_valid and hd_valid go low at the assertion, and the interface description gives when the ports come up. An AHB access to a dec_clk register that is in flight at the assertion, or whose address phase is at one of the first three hclk edges after it, completes by the fifth hclk edge after the assertion. From the fourth edge on, BRIDGE reads 1 and an access completes with no wait state (reads return 0, writes are dropped). When the bridge's synchronizer takes the offline flag a cycle late, both edges move one later. The bridge's reset handshake in the interface description keeps the dec_clk side from serving a request raised before the AHB side saw the reset.
hresetn alone                  the AHB slave returns to idle. A CONFIG write in flight is applied whole or not at all. Nothing in the dec_clk domain changes. hresetn is released synchronously to hclk and resets the slave directly, so the slave takes an address phase in the first hclk cycle after the release.
scan_mode = 1                  the synchronized resets follow their raw ports. Port timing after a reset release is not specified in scan mode.
=============================  ===========================================================================

Clocks and modes
----------------

=========  ============  ==========================  ============================================
clock      period        uncertainty (setup / hold)  notes
=========  ============  ==========================  ============================================
dec_clk    12.82 ns      0.4 / 0.05 ns               shared with the core and the demapper
hclk       20 ns         0.6 / 0.05 ns               asynchronous to dec_clk
shift      40 ns         as above                    both clocks, mode shift only
=========  ============  ==========================  ============================================

The modes are ``func`` (scan_en = 0, scan_mode = 0) and ``shift`` (scan_en = 1, scan_mode = 1). Every flip-flop is on a scan chain, a chain never mixes clocks and holds at most 400 flip-flops. There are 40 chains (scan_in[i] to scan_out[i]): 0 to 38 on dec_clk and 39 on hclk. Clock gates are sky130_fd_sc_hd__sdlclkp cells with scan_en on their test enable.

Floorplan
---------

The die is a rectangle 1.3 times as wide as it is tall. Starting utilization is the area of standard cells and macros at the start of placement (scan flip-flops, clock gates and taps in, no repair buffers, fill or decap) over the core area less the keep-out. The target of 45% gives the core area

    A_core = (A_cells + A_macros) / 0.45 + A_keepout

with A_macros = 6 x 479.78 x 397.5 + 4 x 683.1 x 416.54 = 2.282 mm2 and A_keepout = 400 x 400 um = 0.16 mm2. ``flow/floorplan.tcl`` takes A_cells from the synthesized netlist, adds the growth of each flip-flop to its scan twin, and counts the taps as a fixed share of the rows (one tapvpwrvgnd_1 per 28 um of row). For the netlist of run 003 this gives:

==============================  ===============
item                            value
==============================  ===============
standard cells after synthesis  0.428 mm2
scan growth                     0.069 mm2
taps                            0.066 mm2
macros                          2.282 mm2
core                            6.484 mm2
die                             2927.9 x 2252.2 um
==============================  ===============

Counting standard cells alone over the free area, 45% would need a core of about 3.5 mm2, in which the ten macros and their channels do not fit (design review R9).

The macros take most of the outline, so the floorplan follows the data flow:

- Every SRAM stands upright (R0, or MX for the north row). Turned by 90 degrees, an SRAM's met4 data pins stand on a vertical face, and the detailed router could not reach them (design review R12).
- Four posterior SRAMs stand in a row along the north edge west of the keep-out, mirrored (MX) so that their read pins face south. Two more stand one above the other on the east side below the keep-out, read pins north. The lower one's read pins face the middle of the die. The upper one's face the free area below the keep-out, because facing south they would share the lower one's channel.
- Three message SRAMs stand along the south edge with a gap near the centre for the south pins, read pins north. The fourth stands on the west side midway between the south and north rows, read pins north, so that both its long faces open on to placement area. Stacked just above the first message SRAM, it left the nets to that SRAM's write face a detour round both macros, and global routing took them across the macros instead (run 009). Every read face looks away from its nearest die edge, and the rotators, lanes and register file are placed in the middle of the die.
- The read-capture registers are held in 40 um bands in front of each SRAM's read pins, so the half-cycle read path is short.
- Channels between SRAMs are 60 um, and 120 um where a read-capture band faces another SRAM's write pins. Each top edge sits 0.8 um above a multiple of 6.9 um, where the SRAM pins route cleanly.
- LLR pins are on the west edge, hard-decision pins on the east edge, and every other pin on the south edge.
- The 400 x 400 um keep-out at the north-east corner has a hard placement blockage and routing blockages on met1 to met4 out to the die edge. Only met5 straps cross it.

Long nets are cut by repeaters before the clock tree is built, and again in every repair. Routed met1 and met2 wire at the aged corner carries about 1.7 ohm and 0.16 fF per um (run 014's longest detour had 4.65 kohm and 433 fF over 2,775 um), twice the resistance of the placement estimate. A sky130_fd_sc_hd__buf_4 at the aged corner switches in 0.42 ns into 0.089 pF and in 1.48 ns into 0.326 pF. Over a 600 um piece with 20 fF of pins it drives 0.12 pF, 0.54 ns at its output, and the wire adds about 2.2 (r c L^2 / 2 + r L C_pins) = 0.15 ns, so the far end switches in about 0.7 ns. Routed 1.3 times longer, the same piece reaches 0.91 ns, still under the 1.0 ns limit. Every repair therefore cuts nets at 600 um.

Signals route on met1 to met4. The power grid has met1 rails, met4 straps at 27.14 um and met5 straps at 27.2 um pitch (1.6 um wide), with the block's power pins on met5. The SRAMs' met4 rings are joined where the met5 straps cross them. Static IR drop is limited to 2% of the supply per rail with each SRAM at 5 mW.

Timing corners
--------------

Setup is closed at ss_100C_1v60_aged, the kit's ss_100C_1v60 library with every cell delay and output transition raised 6% by ``flow/aged_liberty.py``. Hold is closed there and at ff_n40C_1v95, and power and IR drop are taken at tt_025C_1v80. Every cell and net has 5% OCV each way.

The SRAMs have a typical view only (1.80 V, 25 C). A fixed derate on it cannot stand for slow silicon at 1.60 V and 100 C, which the half-cycle read in cycle 1 depends on. At the aged and fast corners the flow and sign-off therefore use views made by ``flow/sram_liberty.py``: its delay, transition, setup and pulse-width tables are scaled by the median ratio of the kit's cell delays at that corner to typical, taken over every delay table of the cell library. The ratio is 2.60 at the aged corner (ageing included) and 0.70 at the fast corner. Hold tables keep their typical values. The SRAMs' own delays then get 10% OCV each way on top. Every timing figure that passes through an SRAM rests on these views and is an estimate.

Clock trees
-----------

Both clocks enter on the south edge. Every clock net above the leaf level is a trunk net. A leaf net has only register and SRAM clock pins as loads, and a net that drives a clock gate or a clock buffer has another clock level below it, so it is a trunk net. Trunk nets are routed on met3 and met4 only apart from pin access, at double width and double spacing, for electromigration margin over the 15-year grade. Pin access is wire on li1, met1 or met2 that lies wholly within 5 um of a pin of the net. The register file's clock gates sit one per entry and lane group, so each gated net is a leaf net inside its group. dec_clk's mean insertion delay is 3.5 ns at the aged corner, matched to the control core's tree, and skew is at most 0.6 ns at every corner. The mean may differ from 3.5 ns by at most 0.175 ns (5%). The difference is skew between the block's registers and the core's at every port budget, and 0.175 ns keeps it under half of the 0.4 ns setup uncertainty that the budgets carry. The project's clock-tree check reports the measured offset. The port budgets count from the mean clock arrival at the registers, so the SDC is read again once the tree is built.

The design is one flat level, so the sign-off command's timing, which reads the flat layout, is the flat timing of the block.
