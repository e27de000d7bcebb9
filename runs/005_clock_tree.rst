Run 005: clock tree for the 3.5 ns insertion delay
==================================================

The tree has to bring dec_clk to about 11,000 flip-flops, 20 SRAM clock pins and 112 clock gates over a 2.9 x 2.25 mm die with a mean insertion delay of 3.5 ns and at most 0.6 ns of skew at the aged slow corner, with every clock net above the leaves on met3 and met4 at double width and spacing. All figures below are from placement parasitics (``estimate_parasitics -placement``) with propagated clocks, midway between early and late arrival, at ss_100C_1v60_aged unless marked.

Stock tree builder
------------------

We first ran ``clock_tree_synthesis`` on an early placed database (before the read-capture bands of run 003) with the sky130hd clock buffers, sink clustering and several settings of cluster size, cluster diameter and buffer distance. Its tree came out 4.6 to 5.7 ns deep with 1.2 to 2.0 ns of skew at the aged corner (0.46 to 0.77 ns at ff). Three causes showed in the paths:

- The SDC drives every input, the clock ports too, with ``sky130_fd_sc_hd__buf_2``. The builder left the port net running 0.38 pF to two roots in the middle of the die, which gave a 2.2 ns port delay and a 3.0 ns transition::

       2    0.376    2.985    2.227    2.227 ^ dec_clk (in)
       1    0.185    0.343    1.296    3.523 ^ delaybuf_41_dec_clk/X (sky130_fd_sc_hd__clkbuf_16)

- The register file's lane groups are spread over about 1,350 x 420 um by the placer, and a ``sky130_fd_sc_hd__sdlclkp_4`` drives only about 0.09 pF within the 0.5 ns clock transition limit at the aged corner (0.44 ns at 0.086 pF), less than the pins of its 72 registers alone (0.12 pF). The builder therefore hung two to five buffer levels below every gate, and the gated registers arrived up to 1.1 ns apart.
- The binary H-tree put eight clkbuf_16 stages of about 0.45 ns between the root and the registers.

Designed tree
-------------

``flow/cts.tcl`` now builds the tree itself:

- Every register and SRAM clock pin hangs on a leaf driver placed at the centroid of its cluster (at most 0.07 pF): a clkbuf_16, or for gated registers a copy of their clock gate. Each gate is split into copies that share its enable and scan enable, one for each cluster of its registers, so that every gated net is a leaf net.
- Above the leaves, a binary tree of clkinv_16 halves the leaf drivers along the longer side until each group suits one inverter, so every branch has the same number of inverters. The two top halves each get their own spine of inverters from the pin, so that no branch runs to a central root and back. A buffer at the pin isolates the port's weak driver.
- The early branches are then delayed with clock delay cells, right ahead of their leaf drivers, to a common latency chosen so that the mean meets 3.5 ns where the spread allows (two rounds). A variant that put the delay a whole subtree needs once ahead of that subtree used 705 cells instead of 1,389 but left a spread of 1.15 ns: a delay cell ahead of a clkinv_16 takes 0.04 pF off the net above, which speeds up the branches beside it.

Figures for the stock builder are from that early placement, those for the designed tree from the placement of run 003 (on the early placement it gave 3.51 ns and 0.50 ns):

==========================================  ==============  ====================
figure                                      stock builder   designed tree
==========================================  ==============  ====================
dec_clk mean latency, aged                  4.64 ns         3.48 ns
spread of register and SRAM pins, aged      1.52 ns         0.45 ns
spread, ff                                  0.62 ns         0.21 ns
hclk spread, aged                           0.01 ns         0.03 ns
clock gates (copies added)                  112             112 (1,386)
setup WNS, aged, after repair               n/a             +0.055 ns
hold WNS, ff, after repair                  n/a             +0.090 ns
==========================================  ==============  ====================

Before the delay cells the designed tree had a mean of 3.34 ns and a spread of 0.81 ns. The late tail (3.6 to 3.8 ns) is on leaf buffers far from the pin. The stage takes 2.5 minutes on 4 threads.

Not checked here: the figures after routing with extracted parasitics, which ``flow/check_clock_tree.tcl`` measures on the final database at each corner, and the tt corner, which the flow does not load.
