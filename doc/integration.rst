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

The LLR pins are on the west edge, the hard-decision pins on the east edge, and every other pin on the south edge. The 400 x 400 um area at the north-east corner is kept clear of cells, macros and met1 to met4 for the chip's aging monitor, and only the block's met5 straps cross it. Signals use met1 to met4, and the power grid uses met4 and met5 with the block's power pins on met5.

Scan
----

There are 40 chains of at most 400 flip-flops: chains 0 to 38 on dec_clk and chain 39 on hclk. In shift mode scan_en and scan_mode are high and both clocks run at 25 MHz.
