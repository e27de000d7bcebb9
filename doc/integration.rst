Integration notes
=================

The ``ldpc_decoder`` block is hardened flat and delivered as a macro with GDS, LEF, an aged-corner Liberty model, the netlist, SPEF and the SDC of each mode. These notes cover what the chip integration needs beyond the port list in ``interface.rst``.

Clocks and resets
-----------------

- dec_clk (78 MHz) is shared with the control core and the demapper. The block's tree is built for a mean insertion delay of 3.5 ns at the aged slow corner to match the core's tree, and its port budgets count from that mean arrival.
- hclk (50 MHz) is asynchronous to dec_clk. Every crossing inside the block is a two-flop synchronizer or a handshake with held data.
- dec_rst_n and hresetn may be asserted at any time, independently.
- After dec_rst_n the register bridge waits for a reset handshake with the hclk side, which counts eight dec_clk cycles. That count must outlast three hclk cycles and two dec_clk cycles, so hclk must run at 35 MHz or faster with dec_clk at 78 MHz. While hclk is stopped, BRIDGE stays 1 after a dec_clk reset, but the streaming ports work.
- dec_rst_n is released inside the block through a reset synchronizer. The streaming ports hold their ready and valid outputs low until it releases, so a transfer can be offered in the first cycle after dec_rst_n rises and waits.
- hresetn must be released synchronously to hclk, as the AHB specification requires of HRESETn, within the AHB input budget of 10 ns. It resets the AHB slave directly, and the block's timing checks recovery and removal on it, so the slave takes an address phase in the first hclk cycle after the release.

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

Every input is assumed to be driven by a sky130_fd_sc_hd__buf_2 and every output to drive 20 fF.

Firmware
--------

The firmware keeps the base matrices and the pass schedule in its own tables. For each codeword it issues START, one EDGE per block edge and sub-row group in the order of the schedule, and FINISH, whose result it reads from the result port. CONFIG's lifting factor is taken by the loader with each codeword's first LLR beat, so the firmware writes it for the next codeword while the previous one still decodes, and lets the demapper start that codeword only once the AHB write has completed. The offset is changed only while no codeword is open. The schedule for Z = 81, rate 1/2 is the one found by the model's search (``schedule.rst``); another order is correct but slower.

Floorplan and power
-------------------

The LLR pins are on the west edge, the hard-decision pins on the east edge, and every other pin on the south edge. Signals use met1 to met4. The power grid has met1 rails, vertical met4 straps and horizontal met5 straps, and the met5 straps are the block's power pins VPWR and VGND.

We keep the north-east corner for the chip's aging monitor:

- A hard placement blockage covers the 400 x 400 um at the core's north-east corner, and the rows are cut out of it, so the block has no cell, tap or macro there.
- Routing blockages on met1 to met4 run from the south-west corner of that square out to the die edge, which takes in the core margin (10.12 um on the east, 10.88 um on the north) and makes 410.12 x 410.88 um. No signal wire, met1 rail or met4 strap of the block enters them, and no pin lies there.
- The met5 straps cross the whole core width, the corner included. They alternate between VGND and VPWR every 13.6 um and are 1.6 um wide. They are the only shapes the block has in the corner.

The chip may therefore place the monitor's cells in the corner and route them on li1 and met1 to met4, with the vias up to via3. It adds no met5 there, because the block's straps hold that layer, and the abstract obstructs met5 over the whole core. Where the monitor runs on VPWR and VGND, it may take them from the straps above it with via4. Shapes next to the corner's edges keep the usual spacing to the block's shapes outside it, which the abstract shows layer by layer.

The abstract's outline is still the whole die rectangle, because the sky130hd technology LEF has no OVERLAP layer to cut the corner out of it. A placer that treats a block's outline as blocked will not use the corner, so the chip places the monitor there as fixed cells.

Scan
----

There are 40 chains of at most 400 flip-flops: chains 0 to 38 on dec_clk and chain 39 on hclk. In shift mode scan_en and scan_mode are high and both clocks run at 25 MHz.

Hand-off views
--------------

``make handoff RUN=017`` fills ``build/handoff/`` for run 017 (the run name is ``unnamed`` when RUN is not given). It takes the final database, its GDS and the timing model, and reruns no earlier stage. ``flow/handoff.tcl`` writes the abstract and the LVS netlist from the final database, and the other files are copies of the finishing stage's views.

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

Figures of the hand-off
~~~~~~~~~~~~~~~~~~~~~~~

**Not yet recorded.** The size of the abstract, its obstructions per layer, the result of the check and the manifest's commit are added here from the first ``make handoff`` on a routed final database.
