Run 011: smaller clock-gate clusters, arrays synthesized word for word (in progress)
====================================================================================

This run takes the scripts of commit ``effdc23`` (run 010's flow with two changes) from synthesis through the flow, with ``make layout`` in a build folder of its own (8 threads, beside run 010's sign-off). This record holds what it had reached when it was written; it has no sign-off yet.

The two changes
---------------

- Synthesis maps arrays to registers word for word before the generic script (``memory -nowiden``) and keeps state encodings (``-nofsm``). Run 009's and 010's netlists held the loader's stage array as 44 words of 14 bits, whose register names (``stage[i][0..13]``) denote other RTL bits, so sign-off's ``rtl`` check paired them wrongly (614 registers). The new netlist names them ``stage[i][0..6]``, as the RTL does: 54,290 cells (51,205 logic cells), 11,005 flip-flops, against 55,040 and 11,011.
- Clock-gate copies drive at most 0.035 pF (estimate) instead of 0.07 pF. A sdlclkp_4 reaches 150 ps at typical only below about 0.045 pF, and run 010's copies drove up to 0.09 pF routed (264 ps at typical on 5,739 register clock pins).

Figures so far
--------------

===========================  ===========  ===========
figure                       run 010      run 011
===========================  ===========  ===========
placed WNS aged (ideal)      -0.039 ns    +0.020 ns
clock-gate copies            1,516        2,644
tree WNS aged                +0.014 ns    +0.071 ns
tree hold ff                 +0.093 ns    +0.096 ns
mean insertion aged (tree)   3.520 ns     3.517 ns
trunk nets                   2,029        3,654
global route overflow        0            0
first detailed route         0 markers    0 markers (1 h 28 min)
antenna stage, nets left     7            5
clock nets open              0            0
setup WNS aged, pre-ECO      -1.295 ns    -1.256 ns
setup TNS aged, pre-ECO      -19.18 ns    -8.94 ns
===========================  ===========  ===========

Clock-pin slew at typical, measured on the antenna stage's database with its typical-corner extraction (OpenSTA, propagated clocks, every register clock pin): worst 136 ps (``u_lanes.u_regfile.entry[19].group[2].values[12]_reg/CLK``), none of 11,005 pins over 150 ps. Sign-off's clocks check has not judged it yet.

The floorplan check passes 8 of 8 on the new placement, and ``signoff run --early`` on it passes.

When this record was written, the ECO stage was in its antenna rounds (44 nets after its detailed route, 9 after the first round). Its script was edited three minutes after the stage started (``2cf30b1``, the port buffers' do-not-touch mark taken off before ``global_connect``); the edit lies beyond the part that the stage had read by then, but, as run 010 showed, that is not certain, and the stage's end must be checked.
