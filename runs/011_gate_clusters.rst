Run 011: smaller clock-gate clusters, arrays synthesized word for word
======================================================================

This run takes the scripts of commit ``effdc23`` (run 010's flow with two changes) from synthesis through the flow, with ``make layout`` in a build folder of its own (8 threads, beside run 010's sign-off). It reached a final database, GDS and views (``make layout``); no ``signoff run`` has judged it yet.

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

ECO and final database
----------------------

The ECO stage ran to its end this time (``7_eco.txt``): no leaf driver lay more than 0.55 ns below the latest sink (latest 3.600 ns), one clkbuf_2 ahead of the clock pin's buffer took the mean from 3.355 to 3.501 ns, 40 port buffers went in, repair ended at -0.032 ns before routing (270 resized, 40 cloned, 24 hold buffers), and two antenna rounds took the count from 44 to 9 and 4 nets. Its script had been edited three minutes after the stage started (``2cf30b1``); the stage read the new lines and ended normally. The report's count of added cells is wrong (-426,818: the fill cells that the stage removes are counted as cells before); the count of rerouted nets (1,363) stands. After the ECO, from its extraction::

    after | ss_100C_1v60_aged setup -2.042 hold 0.460 | ff_n40C_1v95 setup 1.937 hold 0.100

The worst path is again the write-back into ``u_early_stop.wb_changed_reg`` (from ``wb_entry[4]_reg`` of lane 0), with the capture clock 0.36 ns earlier than the launch clock; the next paths miss by 1.17 ns. As in run 010, the repair's result before routing (-0.032 ns) did not survive the detailed route.

Own checks on the final database:

- ``check_clock_tree.tcl``: dec_clk mean insertion 3.533 ns aged; skew 0.456 ns aged, 0.239 ns tt, 0.167 ns ff; hclk skew 0.044 ns aged. Pass at every corner (run 010: 3.529 ns, 0.584 ns).
- Clock-pin slew at typical (OpenSTA on the final typical extraction): worst 136 ps, none of 11,005 register clock pins over 150 ps (run 010's sign-off: 264 ps, 5,739 pins).
- ``check_clock_trunks.py``: all 3,655 trunk and 3,036 leaf nets in one piece; 1,136 trunk nets with met1 or met2 wire away from their pins (the report fails, as in run 010). ``wire_stubs.py``: no one-point path left.

Sign-off of four checks
-----------------------

``signoff run --only rtl,clocks,electrical,slack`` on run 011's final database (``effdc23``'s scripts):

- ``rtl`` and ``clocks`` find nothing. Each fails only on its pending row from run 010, which has nothing under it: the netlist's registers now match the RTL, and no register clock pin is over 150 ps at typical.
- ``slack``: setup -2.0455 ns at the aged corner in func mode (``wb_entry[4]_reg/Q`` to ``u_early_stop.wb_changed_reg/D``), 175 of 25,247 endpoints, 90.32 ns in all. Hold +0.099 ns.
- ``electrical``: the SRAM data inputs again (``din0[22]`` of message SRAM 1 at 2.265 ns even at ff) and the wire buffers from the ECO's repair (``wire24773/X`` at 216 fF).

The two worst setup paths start at the write-back entry count and spend about 5 ns decoding it in front of the register file's read mux (``_55537_`` nor2_2 with 2.13 ns of slew, then three levels of buffers to 250 loads). The next run takes the read select from a one-hot register beside the count. The ECO's repair log shows ``EST-0027`` (no estimated parasitics) before each repair, so the nets it makes are timed with their pin loads alone: that is how clkbuf_1 cells came to drive routed SRAM data nets.

Not run on run 011: the other sign-off checks, the scan shift, four-state and fault tests.
