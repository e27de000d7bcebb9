Run 009: upright SRAMs, second-review changes, first routed database
=====================================================================

This run takes the RTL of ``fa7ced4`` (lifting factor kept with each codeword buffer, hresetn straight into the AHB slave) through the whole flow with every SRAM upright (review finding R12), nets that feed clock gates counted as trunk nets (R17) and SRAM views scaled to the aged and fast corners (R18).

Floorplan, first attempt
------------------------

The three turned SRAMs were stood upright in ``flow/floorplan.tcl``: message SRAM 0 R0 on the west side 120 um above message SRAM 1, and posterior SRAMs 5 and 4 R0 on the east side, read pins north, with 120 um channels where a read-capture band meets another SRAM's write pins. Placement met the floorplan check (8 of 8) and the tree built as before (1,516 more clock-gate copies, mean insertion 3.471 ns, spread 0.451 ns aged, setup +0.070 ns, hold +0.088 ns ff).

Global routing then did not converge. With 1,958 trunk nets it ran 50 extra iterations, began taking the non-default rule off trunk nets, and was stopped after 23 minutes::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: dec_clk_pad_1_1102_1_net

A probe on the same tree database with three congestion iterations gave 1,547 met2 and 129 met4 overflow, 1,610 of the 1,648 overflowed gcells with no capacity at all: nets taken straight across message SRAMs 0, 1 and 2. Their pins sit on both sides of a macro, for example a buffer at (455, 733) driving ``din0[27]`` of message SRAM 1 on its south face at (343, 74), and capture-band logic on message SRAM 0's north face fed from below it. The same probe with the old leaf definition (604 trunk nets) gave 1,306 and 133, so the new trunk nets were not the cause. A full global route of the probe ran 74 extra iterations without converging. The cause is the stack of message SRAMs 0 and 1 on the west edge: every net to SRAM 1's write face and to SRAM 0's read face had to go round two macros through 60 um channels.

Floorplan, second attempt
-------------------------

Message SRAM 0 now stands midway between the south row and the north row (y 929.8 to 1346.3 um), so both its long faces open on to placement area. The floorplan check passes 8 of 8, and its fault test now also turns an SRAM by a quarter. Placement and tree (``make layout``, 8 threads):

===========================  ==============  ===============
figure                       first attempt   second attempt
===========================  ==============  ===============
placed WNS aged (ideal)      -0.217 ns       -0.039 ns
tree WNS aged                +0.070 ns       +0.014 ns
tree hold ff                 +0.088 ns       +0.093 ns
mean insertion aged          3.471 ns        3.520 ns
spread aged                  0.451 ns        0.443 ns
trunk nets                   1,958           2,029
global route                 not converged   0 overflow
===========================  ==============  ===============

Global routing reached no overflow after 24 extra iterations (5.97 m).
