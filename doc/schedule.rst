Firmware schedule and offset
============================

The firmware issues the passes of an iteration in block-row order, and a block row that does not fit the register file is split by sub-row. Inside each pass the firmware chooses the order of the EDGE instructions and the first sub-row of each edge. That choice decides how long the scoreboard holds the first reads of a pass behind the write-back of the previous one, so we choose it by search in the reference model. Every test case runs the searched order, except ``scoreboard``, which runs an order chosen for the longest stalls.

Cycle model
-----------

The model issues one row-cycle a cycle and applies the three issue rules of the specification, with the pending bit of entry i cleared at the edge ending t+5+i, so a read of that row can issue in cycle t+6+i. START and FINISH take one cycle each. The issue port is never idle, every START finds its buffer full and every result is taken at once. Codewords alternate between the buffers, so the scoreboard never stalls across a codeword boundary, although the pass spacing rule still applies there. The figure per codeword is the distance between the STARTs of the second and third codewords of a run of three.

Search
------

The search starts from the "shared first" order and makes 12,000 random moves with a fixed seed (1). A move swaps two edges of one pass, moves one edge to another position, or changes the first sub-row of one edge. It is kept when the iteration after a two-iteration warm-up takes no more cycles than before. Each candidate is timed by the cycle model, not by the stall formula, because a pass can also wait for rows written at the end of the pass before the previous one. The search takes at most about 7 s for each code and gives the same order on every run.

Figures
-------

These figures are for 8 iterations, with the issue port never idle and no early stop:

==============  =========  ====================  ===============  =================
code            naive      shared columns first  searched         row-cycles
==============  =========  ====================  ===============  =================
Z=81 rate 1/2   2,966      2,807                 2,474            2,064
Z=54 rate 1/2   2,035      1,932                 1,733            1,376
Z=27 rate 1/2   1,285      1,197                 1,179            704
Z=81 rate 5/6   2,077      1,999                 1,906            1,896
==============  =========  ====================  ===============  =================

Cycles per codeword include one START and one FINISH. In steady state, with the issue port never idle and every START finding its buffer full, a codeword takes at most 8 dec_clk cycles more than the model's issue-cycle count for its schedule. "Naive" issues the edges of a block row in column order from sub-row 0. "Shared columns first" puts the edges whose posterior rows the next pass reads ahead of the others.

At Z = 81 and rate 1/2 the searched order takes 2,474 cycles a codeword, 309 an iteration in steady state. This meets the 3,000-cycle target with 17.5% margin and the 2,850-cycle limit that includes 5% margin. The naive order misses that limit by 116 cycles. With RF_DEPTH = 22 the two block rows of degree 8 (24 row-cycles) do not fit the register file, so each is split by sub-row into passes of 16 and 8 row-cycles, and an iteration has 14 passes. At RF_DEPTH = 24, before the register file was sized (see ``runs/``), the same search gave 2,408 cycles. The adversarial order of the ``scoreboard`` case runs 2 iterations only.

Every START finds its buffer full only if the cycles that the decoder leaves free on the posterior ports cover the loader's row writes and the unloader's row reads. Each row-cycle takes one read and one write, so a codeword leaves the searched figure less its row-cycles free on each port:

==============  ==========================  ==================  ====================
code            free cycles on each port    loader row writes   unloader row reads
==============  ==========================  ==================  ====================
Z=81 rate 1/2   410                         72                  36
Z=54 rate 1/2   357                         48                  24
Z=27 rate 1/2   475                         24                  12
Z=81 rate 5/6   10                          72                  60
==============  ==========================  ==================  ====================

At rate 1/2 the condition holds for every lifting factor. At Z = 81 and rate 5/6 it does not, and START waits for its buffer. The sustained figure there is set by loading and unloading, not by the schedule. Port 0 alone must carry 1,896 write-back writes and 72 loader writes, so a codeword takes at least 1,968 cycles against the model's 1,906. These figures are derived from the table above, and no bench case measures a sustained run at rate 5/6.

The figures were produced by::

    python3 model/schedule.py --lifting 81 --rate 1/2
    python3 model/schedule.py --lifting 54
    python3 model/schedule.py --lifting 27
    python3 model/schedule.py --lifting 81 --rate 5/6

Adding ``--order`` prints the searched edge order.

Check-node offset
-----------------

We compared offsets 0, 1 and 2 with the bit-exact decoder on the same 100 codewords at Z = 81, rate 1/2, Eb/N0 = 2.5 dB, with 8 iterations of the searched schedule:

======  ============  =========  ==================  ==========
offset  frame errors  FER        mean iterations     bit errors
======  ============  =========  ==================  ==========
0       3             0.03       5.51                4
1       20            0.20       6.90                59
2       100           1.00       8.00                13,649
======  ============  =========  ==================  ==========

The command was::

    python3 model/offset_study.py

These figures set the reset value of the offset to 0. Offset 0 gives the lowest frame error rate and the fewest iterations, and offset 2 fails every codeword. The cause is the 3-bit minima. A check message is at most 7 (6 after an offset of 1), so a parity column of degree 2 can move its posterior by at most 14. Subtracting an offset from messages this short removes a large part of their weight. The ranking is the same at 3.0 dB over 60 codewords (FER 0, 0.067 and 1.0, from ``--ebn0 3.0 --codewords 60``). Most test cases write an offset of 1 into CONFIG so that the offset path is exercised, and ``offset0`` runs with offset 0.

Channel LLRs are quantized at 1 LSB per natural LLR unit (LLR = 2y/σ² rounded, saturated to ±63) for the same reason. A larger scale uses more of the 7-bit range but leaves strong wrong-sign LLRs on low-degree columns that the messages can never overturn. On the same 100 codewords at 2.5 dB the frame error rates for offsets 0 and 1 rise to 0.08 and 0.26 at 1.5 LSB per unit, and to 0.23 and 0.69 at 2 LSB per unit (``--scale 1.5`` and ``--scale 2``). Most of the frames lost at the larger scales end with only a few wrong bits.
