Integration notes
=================

The ``ldpc_decoder`` block is hardened flat and delivered as a macro with GDS, LEF, an aged-corner Liberty model, the netlist, SPEF and the SDC of each mode. These notes cover what the chip integration needs beyond the port list in ``interface.rst``.

Clocks
------

==========  =========  ========  ======================  ===================================================
clock       frequency  period    uncertainty setup/hold  requirement
==========  =========  ========  ======================  ===================================================
dec_clk     78 MHz     12.82 ns  0.4 / 0.05 ns           mean insertion delay 3.5 ns at the aged corner, within 0.175 ns
hclk        50 MHz     20 ns     0.6 / 0.05 ns           asynchronous to dec_clk, 42 to 54 MHz with dec_clk at 78 MHz
shift mode  25 MHz     40 ns     as above                both clocks, scan_en and scan_mode high
==========  =========  ========  ======================  ===================================================

- dec_clk is shared with the control core and the demapper. The block's tree is built for a mean insertion delay of 3.5 ns at the aged slow corner to match the core's tree, and its port budgets count from that mean arrival. The mean may differ from 3.5 ns by at most 0.175 ns, which keeps the skew between the block's registers and the core's under half of the 0.4 ns setup uncertainty. Skew inside the block is at most 0.6 ns at every corner.
- hclk has no insertion target, and its budgets count from the block's own mean arrival. Every crossing between hclk and dec_clk inside the block is a two-flop synchronizer or a handshake with held data.
- The register bridge bounds hclk at both ends, and the derivation is below. While hclk is stopped, BRIDGE stays 1 after a dec_clk reset, but the streaming ports work.

We derive the hclk range at dec_clk 78 MHz (period T_d = 12.82 ns, hclk period T_h) from the bridge's two reset handshakes. Each crossing into a two-flop synchronizer is given the launching flip-flop's clock-to-output, and 1 ns for its wire and the first flip-flop's setup. The flip-flops of one side may see dec_clk up to 0.55 ns apart (the aged corner's skew of 0.528 ns in run 025). hclk's own skew is 0.032 ns there and is left out. A synchronizer that resolves a cycle late does so only because its input changed at the sampling edge, so in time it costs no more than that window, which the 1 ns covers.

The delays of the aged Liberty (``make build/lib/sky130_fd_sc_hd__ss_100C_1v60_aged.lib``) are read at a 0.3 ns edge into 10 fF:

=========================================================  =============================  ========
delay                                                      cell and arc                   value
=========================================================  =============================  ========
acknowledge falls after its dec_clk edge                   sdfrtp_1, CLK to Q falling     0.88 ns
request falls after hresetn reaches its flip-flop          sdfrtp_1, RESET_B to Q         0.64 ns
offline flag and its acknowledgement fall after the edge   sdfstp_1, CLK to Q falling     0.84 ns
hresetn from its pin to the hclk registers' reset pins     run 022 timing model           3.0 ns
=========================================================  =============================  ========

The last figure is the model's recovery value for hresetn on hclk (1.734 ns) with the hclk insertion delay of 0.931 ns added and the cell's recovery time of about -0.37 ns taken off, from run 022's layout.

- Lower end. After dec_rst_n the dec_clk side serves again only after the acknowledgement has been high for eight dec_clk cycles (102.6 ns). The count must outlast an acknowledgement left from an earlier reset, which the AHB side drops within three hclk cycles of the offline flag falling and which then takes two dec_clk cycles through the synchronizer. With both crossings and the skew, 3 T_h + 2 T_d + 0.84 + 1 + 0.84 + 1 + 0.55 ns must stay below 8 T_d, so T_h is at most 24.2 ns and hclk at least 41.3 MHz. The dec_clk reset synchronizer and the acknowledgement's synchronizer delay the count by four dec_clk edges, and the count's eighth edge takes no sample, so three dec_clk cycles of this bound are margin.
- Upper end. After hresetn the AHB side raises a request at the fourth hclk edge after the release at the earliest, and completes it on the acknowledge that its synchronizer sampled at the third edge. That sample is the first that can complete an access. The dec_clk side can still raise an acknowledge for the request that hresetn cut, and drops it at the third dec_clk edge after the fall of the request reaches its synchronizer. The assertion comes at the latest 10 ns after an hclk edge, because the release follows it within hresetn's input budget. The acknowledge must therefore be gone before that edge's third successor, so 3 T_h must be at least 10 + 3.0 + 0.64 + 1 + 3 T_d + 0.55 + 0.88 + 1 ns (hresetn to the request, its fall and crossing, three dec_clk edges with the skew, the acknowledge's fall and crossing). T_h is then at least 18.5 ns and hclk at most 54.0 MHz. Above that, a read taken at one of the first three hclk edges after the release can complete with OKAY and the data of the cut request, and a write can complete without being applied.

We state the range as 42 to 54 MHz. At 50 MHz the period of 20 ns is 1.5 ns above the upper-end limit and 4.2 ns below the lower-end limit.

``make check-clock-tree`` measures the insertion delay and skew of both clocks on the final database at each corner. Its reports give this table:

.. include:: integration_tables.rst
   :start-after: .. CLOCK TREE

Resets
------

- dec_rst_n and hresetn may be asserted at any time, independently.
- dec_rst_n is released inside the block through a reset synchronizer. The streaming ports hold their ready and valid outputs low until the block has left reset (``interface.rst`` gives the edge), so a transfer can be offered in the first cycle after dec_rst_n rises and waits.
- hresetn must be released synchronously to hclk, as the AHB specification requires of HRESETn, within the AHB input budget of 10 ns. It resets the AHB slave directly, and the block's timing checks recovery and removal on it, so the slave takes an address phase in the first hclk cycle after the release.
- dec_rst_n must be asserted together with the reset of the core's coprocessor interface and of the LLR source, or the source must restart at a codeword boundary. The block keeps no instruction, result or partly loaded codeword across the reset (``specification.rst``), and the hard-decision sink can see a codeword end without hd_last.
- dec_rst_n has no budget. The block bounds its paths to the reset synchronizers by one dec_clk period, and it is left out of the port tables below.

Port timing
-----------

The budgets are the input and output delays outside the block, counted from the mean clock arrival at the block's registers:

============================  ==========  ==================================
interface                     budget      reason
============================  ==========  ==================================
issue and result              5.8 ns      control core next to the block
LLRs                          6.4 ns      the demapper is across the die
hard decisions                5.1 ns
AHB-Lite                      10 ns       on hclk
scan, shift mode              16 ns       40% of the 40 ns shift period
============================  ==========  ==================================

Every input is assumed to be driven by a sky130_fd_sc_hd__buf_2 and every output to drive 20 fF. The minimum input and output delay is 0 on every port with a budget.

The timing model ``ldpc_decoder_ss_100C_1v60_aged.lib`` is written by OpenROAD's ``write_timing_model`` from the final database with the aged corner's parasitics, in func mode. We read its arcs as follows:

- Setup and hold arcs are single values that count from the edge at the block's clock pin. They take in the block's clock tree. A setup value is the latest data path from the pin to a register, less the insertion delay of that register's clock, plus its setup time. On dec_clk, whose tree takes about 3.5 ns, setup values are therefore small or negative and hold values large.
- Clock-to-output tables also count from the edge at the clock pin, with the insertion delay in them, and are indexed by the load on the output. We read them at 20 fF.
- The model is written without a driving cell on the inputs, because ``flow/timing_model.tcl`` drops it so that the chip's driver is not counted twice. Setup and hold therefore hold for an ideal input edge. The chip's timing counts its driver's delay into the model's pin capacitance, but not the effect of the driver's slower edge on the first cell inside the block.
- The model carries no OCV derate and no clock uncertainty. ``write_timing_model`` sets the derates of the constraints aside while it measures. A trial model written from the clock-tree stage's database matched the block's own path reports once their derates were taken out. Its figures are nominal at the aged corner, whereas the block's sign-off adds 5% each way on cells and nets and 10% on the SRAMs.
- The clock pins carry ``min_clock_tree_path`` and ``max_clock_tree_path``, the earliest and latest insertion delay to any register, for a chip tool that takes the block's clock latency from the model.
- There is one clock-to-output table per edge, the late one. A chip hold check at a register outside that uses it is optimistic. The block's own sign-off checks output hold against the minimum budget of 0 at every corner.
- Paths through the SRAMs rest on the flow's scaled SRAM views (``flow/sram_liberty.py``), so every model figure whose worst path passes through an SRAM is an estimate. The model does not show which ports those are.

We check each interface against its budget with the clock at the registers outside the block, which the budgets count from. For dec_clk those are the core's registers, 3.5 ns after the edge at the block's pin, the insertion delay the block is matched to. For hclk we take the block's own mean arrival at the aged corner.

- For an input, the outside arrival, the budget, the setup value and the setup uncertainty together must not exceed the period.
- For an input's hold, the outside arrival plus the minimum budget must be at least the hold value plus the hold uncertainty.
- For an output, the clock-to-output, the budget and the setup uncertainty together must not exceed the period plus the outside arrival.

The margins are what is left. They differ from the block's sign-off slack by the OCV that the model leaves out, and on dec_clk also by the offset of the block's mean insertion delay from 3.5 ns. hresetn also has arcs on dec_clk, for its path into the dec_clk side's reset synchronizer. That is a crossing, which the block bounds by one dec_clk period and the chip leaves untimed, so those arcs have no margin. An input without any arc has no load in the block, such as the instruction bits other than funct3. An output without an arc is driven by a tie cell, such as ahb_hresp.

.. include:: integration_tables.rst
   :start-after: .. PORT TIMING
   :end-before: .. CLOCK TREE

Firmware
--------

The firmware keeps the base matrices and the pass schedule in its own tables. For each codeword it issues START, one EDGE per block edge and sub-row group in the order of the schedule, and FINISH, whose result it reads from the result port. A codeword takes CONFIG, lifting factor and offset, as it stands when its first LLR beat is first offered. The firmware therefore writes CONFIG for a codeword once the loader has taken the previous codeword's first beat (``specification.rst`` gives the STATUS states that show it), reads it back, and lets the demapper start the codeword only once the value read matches. After dec_rst_n, a codeword whose first beat is offered before the firmware has written CONFIG again takes CONFIG's reset value. A write cut by dec_rst_n or hresetn can still complete with OKAY, and after dec_rst_n CONFIG holds its reset value, which the read-back catches.

A START that opens a codeword waits in the issue stage until its buffer is full, and the port stops taking instructions two after it (``specification.rst``). To keep the core from being held at the port, the firmware starts the demapper on a codeword first, and issues its START only once STATUS shows that codeword's buffer full (state 2). A STATUS read from before a dec_rst_n does not count, because the reset empties the buffers. Buffers are opened in the order 0, 1, 0, 1 from reset. At Z = 81 and rate 1/2 the next buffer fills long before the previous codeword ends, so the read finds it full at once. The schedule for Z = 81, rate 1/2 is the one found by the model's search (``schedule.rst``); another order is correct but slower.

Floorplan and power
-------------------

The LLR pins are on the west edge, the hard-decision pins on the east edge, and every other pin on the south edge. Signals use met1 to met4. The pin map below is read from the hand-off abstract:

.. include:: integration_tables.rst
   :start-after: .. PIN MAP
   :end-before: .. PORT TIMING

The power grid is built by ``flow/pdn.tcl``. Rails of 0.48 um on met1 follow the rows. Vertical met4 straps, 1.6 um wide at a pitch of 27.14 um, are joined to the rails, and horizontal met5 straps, 1.6 um wide at a pitch of 27.2 um, are joined to the met4 straps where they cross. The met5 straps alternate between VGND and VPWR every 13.6 um and cross the whole core. They are the block's power pins VPWR and VGND, and the chip's supply reaches the block through them alone. The SRAMs' met4 rings are joined to the met5 straps where these cross them. Static IR drop is limited to 2% of the supply per rail with each SRAM at 5 mW, and run 022 passes sign-off at 0.047% (0.84 mV) on each rail.

We keep the north-east corner for the chip's aging monitor:

- A hard placement blockage covers the 400 x 400 um at the core's north-east corner, and the rows are cut out of it, so the block has no cell, tap or macro there.
- Routing blockages on met1 to met4 run from the south-west corner of that square out to the die edge, which takes in the core margin (10.12 um on the east, 10.88 um on the north) and makes 410.12 x 410.88 um. No signal wire, met1 rail or met4 strap of the block enters them, and no pin lies there.
- The met5 straps cross the whole core width, the corner included. They alternate between VGND and VPWR every 13.6 um and are 1.6 um wide. They are the only shapes the block has in the corner.

The chip may therefore place the monitor's cells in the corner and route them on li1 and met1 to met4, with the vias up to via3. It adds no met5 there, because the block's straps hold that layer, and the abstract obstructs met5 over the whole core. Where the monitor runs on VPWR and VGND, it may take them from the straps above it with via4. Shapes next to the corner's edges keep the usual spacing to the block's shapes outside it, which the abstract shows layer by layer.

The abstract's outline is still the whole die rectangle, because the sky130hd technology LEF has no OVERLAP layer to cut the corner out of it. A placer that treats a block's outline as blocked will not use the corner, so the chip places the monitor there as fixed cells.

Scan
----

There are 40 chains of at most 400 flip-flops: chains 0 to 38 on dec_clk and chain 39 on hclk. In shift mode scan_en and scan_mode are high and both clocks run at 25 MHz.

- In functional use the chip holds scan_en and scan_mode low. The timing model is written in func mode with both held low, so the scan ports are left out of the port tables.
- scan_en is also the test enable of every clock gate, and scan_mode makes the synchronized resets follow dec_rst_n and hresetn directly.
- Shift mode has no timing model. ``ldpc_decoder_shift.sdc`` gives every port of either clock, the scan ports among them, 16 ns of the 40 ns period outside the block, counted from the mean clock arrival like the functional budgets. Both resets are held inactive in shift mode.

Clock trunk rule
----------------

Every clock net above the leaf level is a trunk net. Trunk nets are routed on met3 and met4 at double width and double spacing, apart from pin access within 5 um of a pin, for electromigration margin over the 15-year grade. The rule concerns the block's own wires, and the chip has no part in it, but it is not met in full yet.

The per-net report is one of the block's own checks, ``make check-clock-trunks``, run on the final database. It writes ``build/flow/reports/clock_trunks.txt`` and fails on any exception. The sign-off command does not judge it.

In run 025, the run of this hand-off, every clock net is in one piece, but the report lists 663 exceptions on 165 of the 3,779 trunk nets. They are met1 and met2 hops at the tree's lowest levels, between the last inverters, the delay cells and the leaf drivers. The rule is therefore not met, and ``runs/017_tree_and_kept_trunks.rst``, ``runs/018_trunk_patches.rst`` and ``runs/020_trunk_retry.rst`` record the attempts at it. Sign-off's routing check holds nets with a non-default rule to the LEF's spacing only, so the double spacing has an own check, ``make check-trunk-spacing``. It takes every met3 and met4 shape of a trunk net more than 5 um from the net's pins and lists each shape of another net, pin or obstruction on the same layer closer than the rule's 0.6 um, corner to corner by the Euclidean distance. On run 025's final database it lists 159 such places on 131 trunk nets, 117 of them corner to corner.

Hand-off views
--------------

``make handoff RUN=025`` fills ``build/handoff/`` for run 025 (the run name is ``unnamed`` when RUN is not given). It takes the final database, its GDS and the timing model, and reruns no earlier stage. ``flow/handoff.tcl`` writes the abstract and the LVS netlist from the final database, and the other files are copies of the finishing stage's views.

=========================================  =============================================================================
file                                       view
=========================================  =============================================================================
``ldpc_decoder.gds``                       layout, streamed by KLayout from the final DEF
``ldpc_decoder.lef``                       abstract with every pin, VPWR and VGND on met5, and the obstructions by layer
``ldpc_decoder_ss_100C_1v60_aged.lib``     timing model in func mode at the aged corner
``ldpc_decoder.v``                         netlist without supply pins
``ldpc_decoder_lvs.v``                     netlist with VPWR and VGND, for the chip's LVS
``ldpc_decoder_ss_100C_1v60_aged.spef``    parasitics at the aged corner (maximum RC)
``ldpc_decoder_tt_025C_1v80.spef``         parasitics at typical (nominal RC)
``ldpc_decoder_ff_n40C_1v95.spef``         parasitics at the fast corner (minimum RC)
``ldpc_decoder_func.sdc``                  constraints of func mode
``ldpc_decoder_shift.sdc``                 constraints of shift mode
``MANIFEST.txt``                           run name, commit, source database, and each file's sha256 and size
=========================================  =============================================================================

Notes on the views:

- The abstract follows the block's own shapes on each layer. Each shape is grown by ten track pitches of its layer and shrunk back, which merges close neighbours and keeps the file small. The keep-out's routing blockages are left out, so the corner is open below met5. The obstructions on nwell and pwell are dropped too, since the chip uses no well shape of the block.
- ``make check-abstract`` checks that the abstract has a pin for every terminal of the database, VPWR and VGND on met5 only, and no shape on met4 or below in the keep-out, which it reads from the database's blockages. ``make check-abstract-fault`` shows that it fails on a copy with one met2 obstruction in the keep-out and one pin left out. ``make handoff`` runs the check before it copies anything.
- Both netlists leave out fill and tap cells. The kit's subcircuits for them hold no device, so the extracted layout has nothing to match them with. Antenna diodes hold a device and stay.
- ``MANIFEST.txt`` is written by ``flow/handoff_manifest.py``. It names the run, the commit and whether the work tree had changes, and the checksum of the database the views came from.
- ``make integration-tables`` writes ``doc/integration_tables.rst``, the pin map, port timing and clock tables of this document, with ``scripts/integration_tables.py``. It reads the abstract and the timing model, which must match the checksums of the hand-off's manifest, ``constraints/func.sdc``, and the reports of ``make check-clock-tree`` on the same final database. The file's first line names the run and commit of the manifest. The script stops with a message on a missing file, a line it does not understand or a figure it does not find, and writes nothing then. ``make integration-tables-fault`` shows it stopping on a model with one input's timing groups removed, on a truncated abstract, on an abstract that differs from the delivered one, on a clock report without its insertion offset line and on a missing model.

Figures of the hand-off
~~~~~~~~~~~~~~~~~~~~~~~

From run 025's final database the abstract is 260,066 bytes with obstructions on li1 (22 shapes), met1 (83), met2 (3,584), met3 (541), met4 (223) and met5 (2). ``make check-abstract`` passes on it (outline, a pin for each terminal, VPWR and VGND on met5, nothing below met5 in the keep-out). The manifest names the run and the commit it was built from.

Open items
----------

The present RTL is laid out by run 025 (``runs/025_routed_nets_kept.rst``), and the tables of ``doc/integration_tables.rst`` and the hand-off figures above are from its views (``make handoff RUN=025`` on ``bda4244``). The hresetn figure of the reset table above and the hclk range derived from it are still from run 022's layout and were not worked again. The sign-off command gives SIGNOFF PASS on run 025 (29 checks), but two of the block's own checks fail, so the block is not signed off:

- Trunk rule: 663 exceptions on 165 of 3,779 trunk nets. The chip sees no figure of this, but the electromigration margin of those met1 and met2 hops is that of single-width wire.
- Trunk double spacing: 159 places on 131 trunk nets closer than 0.6 um to another net.
- Every timing figure through an SRAM rests on the flow's scaled views and stays an estimate while the SRAMs have a typical view only.
