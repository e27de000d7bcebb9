Run 021: the repaired issue port and offset, stopped at the route stage
=======================================================================

Run 021 builds the RTL with the repaired issue port and the offset kept with each buffer (``c2546e1``, then ``05d54c4``) with ``make layout`` from an empty build folder at 12 threads. It did not get past the route stage in this session, so the present RTL has no routed database, no sign-off and no hand-off views. The figures of runs 019 and 020 in the README belong to the RTL of ``1873086``.

What changed in the RTL
-----------------------

Three faults were found by directed tests at the block's ports and are now covered by the bench (``start_before_load`` and ``start_after_unload`` in the ``mixed_z`` run, ``offset_hold`` in the ``offset0`` run, ``issue_rate`` in the ``split`` run; each failed on the RTL of ``1873086`` and passes on the present RTL):

- START was taken into the instruction queue before its buffer was full and waited only behind the port. Firmware that writes CONFIG for the next codeword once START has been taken could then change the lifting factor of a codeword whose first beat was still waiting for a buffer. A START that opens a codeword now waits at the port.
- The lanes read CONFIG's offset at every write-back, and the issue stage closed the codeword at FINISH while its last write-back still ran, so an offset written after FINISH reached the closed codeword. The loader now takes the offset with the lifting factor at the first beat, and each buffer keeps both.
- iss_ready was a register. While a result was owed, an instruction was taken only after it had been offered for a cycle, so the port ran at half rate after FINISH: 2,092 cycles a codeword at Z = 81, rate 5/6, naive order, against the model's 2,077. Now 2,081.

iss_ready is therefore formed in the same cycle from the offered instruction. The two issue budgets of 5.8 ns leave 0.82 ns for that path.

First start (``c2546e1``): full funct3 decode
----------------------------------------------

After the tree stage the path from iss_instr[14] to iss_ready missed by 0.495 ns at the aged corner, and it was the only failing endpoint::

    iss_instr[14] (in)                      9.583
    _44699_/Y (sky130_fd_sc_hd__nor3_4)    10.007
    _44700_/Y (sky130_fd_sc_hd__nand3_2)   10.247
    _44701_/Y (sky130_fd_sc_hd__nand2_2)   10.390
    _44702_/X (sky130_fd_sc_hd__a41o_1)    10.610
    _44703_/Y (sky130_fd_sc_hd__inv_2)     10.785
    iss_ready (out)                        10.786   required 10.291   slack -0.495

The run was stopped. ``05d54c4`` decodes one funct3 bit for each wait (bit 0 for START, bit 1 for FINISH) and takes the rest from flip-flops. The unused codes now wait as their bits say, which the specification states.

Second start (``05d54c4``): the port path meets, the global route drops the trunk rule
---------------------------------------------------------------------------------------

Synthesis gave 53,498 cells (run 019: 53,065). Placement ended at +0.027 ns and the tree stage at +0.037 ns at the aged corner, hold +0.090 ns at ff, mean latency 3.576 ns and spread 0.477 ns. The port path now has three gates and meets with +0.039 ns::

    iss_instr[12] (in)                      9.755
    _46679_/Y (sky130_fd_sc_hd__nand3_4)    9.996
    _46681_/Y (sky130_fd_sc_hd__nand3_4)   10.207
    _46682_/Y (sky130_fd_sc_hd__inv_4)     10.343
    iss_ready (out)                        10.344   required 10.383   slack +0.039

The route stage's global route with the trunk rule ran 49 extra iterations against overflow, then took the rule off one net, and the stage stopped on it as it must::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: dec_clk_trunk_4_10_net
    Error: route.tcl, 45 the global route dropped the trunk rule from a net (GRT-0273)

A probe of the same global route with a congestion report every five iterations (4 threads) showed the overflow at iteration 15 in one register-file gcell: (1600.8, 924.6) to (1607.7, 931.5), vertical capacity 15 against a usage of 206, with four delay-cell trunk nets as its sources. Seven delay cells and clock gates sit side by side within about 25 um there. The three nets from which a first 30-iteration probe dropped the rule (``dec_clk_trunk_4_10_net``, ``dec_clk_pad_1_1054_1_net``, ``dec_clk_pad_1_2725_1_net``) all have their pins between x = 1390 and 1630 um and y = 884 and 938 um. Run 017 stopped the same way on overflow in the register file.

Third start (``3814db1``): trunk cells padded
---------------------------------------------

Every cell with a pin on a trunk net (7,521 cells) was given two free sites on either side before the tree stage's last legalization, so that clock cells packed side by side leave room for their stacked vias. A probe of the legalization on the second start's tree database moved cells 0.3 um on average, 46 um at most, for 2% more wire length. The tree stage then ended at +0.035 ns (spread 0.459 ns), and the global route dropped the rule from three nets after 171 extra iterations and 24 minutes (``dec_clk_pad_1_1101_1_net``, ``dec_clk_pad_1_2055_1_net``, ``dec_clk_trunk_6_16_net``). The padding was taken out again (``8069790``).

Probes of the routing resources
-------------------------------

On the second start's database (rebuilt from the same commit, figure for figure), two global-route probes at 4 threads gave met2 more capacity for signals, so that vertical signal wires could leave met4 to the trunks:

======================================  =============================================
adjustment (met1 / met2 / met3 / met4)  result
======================================  =============================================
0.45 / 0.35 / 0.10 / 0.10 (the flow)    rule dropped from 1 net after 49 iterations
0.45 / 0.25 / 0.10 / 0.10               rule dropped from ``dec_clk_trunk_3_5_net``
0.35 / 0.25 / 0.10 / 0.10               rule dropped from ``dec_clk_pad_2_1797_1_net``
======================================  =============================================

Their reports at iteration 40 show the same kind of gcell in several places: three to five trunk nets, a usage of 204 to 208 against a capacity of 13 to 17. A usage so far above the count of nets suggests that the router charges each trunk net in those gcells far more than its double width and spacing, which was not checked. Neither probe was taken further.

A third probe on the same database gave the rule in the global route single spacing and kept its double width on met3 and met4 (20 congestion iterations, congestion reports every five). The register-file gcells with usages near 205 did not appear: at iteration 10 eight gcells were over their capacity by one, and the route ended without overflow and without GRT-0273 after 1 minute 33 seconds, against 11 to 24 minutes for the routes with the flow's rule. The double spacing of the rule, as the global router accounts for it, is therefore what it cannot fit there. The drawn trunks must keep the double spacing, so this probe is a diagnosis, not a fix. A fourth probe took the idea one step further in a copy of the route stage: the global route with single spacing in the rule, and the full rule put back on the trunk nets before their detailed route. The global route again ended without overflow (1 minute 21 seconds), but the first incremental route of the repair stopped on ``[ERROR GRT-0183] Net dec_clk_pad_1_2456_1_net: heap underflow during 3D maze routing``, the error that stopped run 008 on a trunk net (``runs/008_tree_and_route.rst``). Guides from a single-spacing route, with repair on a route that holds, are the next thing to try.

The tree of this placement is larger than run 019's: 4,440 trunk nets against 3,756. Before balancing, branch latencies have a mean of 3.169 ns and a spread of 1.051 ns, the latest branch sets a common latency of 3.604 ns, and the balance adds 3,409 delay cells (3,235 and 174 in two rounds), each with a trunk net of its own, many of them among the register file's clock gates. Which late branches set that latency was not looked at.

What stands
-----------

- ``make function`` on ``0bcf044`` (the present RTL and bench) passes lock, design, bench (16 of 16 runs, workload 2,478 cycles a codeword), coverage and mutants. The bench's build took over 30 minutes at -O1 with the new tests until its runs were split over three processes (162 s).
- No layout of the present RTL exists. The route stage's global route with the trunk rule does not converge on its placement, and three different changes (none, padding, routing adjustments) did not help. The probe with single spacing in the global route's rule points at the rule's double spacing, as the global router accounts for it, together with a tree of 4,440 trunk nets.
- Not run on the present RTL: gate-level simulation, equivalence, every layout check of the sign-off command, the own checks and their fault tests, and the hand-off.
