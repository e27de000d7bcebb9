Run 010: trunk nets laid again in every later detailed route, clock trims in the ECO, drawn wire stubs
======================================================================================================

This run takes run 009's first detailed route (``6_1_droute.odb``: RTL ``fa7ced4``, placement, tree and global route unchanged) through the antenna, ECO and finishing stages again with the scripts of commit ``52ca7f8`` (antenna stage as in ``1e4a506``, ECO stage as in ``1795c95``, finishing stage as in ``52ca7f8``), and judges the final database with a whole ``signoff run``.

Why the trunk nets opened
-------------------------

A listing of the wire of ``dec_clk_trunk_9_42_net`` (``dbWireDecoder``) before and after the antenna stage's incremental detailed route (copies of run 009's database) shows the fault. Before, the net ran on met3 from (867.10, 755.14) to (884.35, 755.14) um, where a via stack drops to its driver. After, the router had moved the start of that segment and written::

    PATH met3 ROUTED  RULE clock_trunk  POINT_EXT [868020, 754970, 300]  POINT_EXT [868020, 755140, 300]
    PATH met3 ROUTED  RULE clock_trunk  POINT_EXT [868020, 755140, 300]

a path of one point where the 16 um segment to the driver's via had been: the driver was cut off, and no marker was reported. ``dec_clk_trunk_9_139_net``, on which run 009's ECO stopped (DRT-0206), has the same one-point path 0.23 um short of its via, so its metal touched but its wire graph was broken. Only nets with the non-default rule, whose points carry an extension, were hit, and only in detailed routes that started from routed trunk wires; the first detailed route, which starts from none, left every trunk net whole.

A copy of the antenna stage's detailed route that first removed the 2,028 trunk nets' wires, keeping their guides, ended at no marker after ten passes (23 min, 7 threads) with every clock net's pins joined (the new connectivity count below: 0 open, against 192 on the copy routed from the old wires). ``flow/reroute.tcl`` now removes the trunk wires before each detailed route after the first, in the antenna and ECO stages.

Connectivity count
------------------

``flow/check_clock_trunks.py`` counts the pieces of wire that each clock net's pins fall into (shapes of one layer that touch or overlap, vias joining their two layers). With ``--opens-only`` the flow runs it after the antenna and ECO stages and sets a failing database aside, so that the next stage does not start from it. On run 009's antenna stage copy it reports 192 open clock nets; on the first detailed route, none. The clock fault test now also moves a clock gate 20 um off the end of its trunk net's wire, and both modes of the report name that net.

Antenna stage
-------------

``make layout`` from run 009's ``6_1_droute.odb`` (8 threads). ``check_antennas`` found 116 nets over the ratio; the first round inserted 1,194 diodes and 47 jumpers on the guides, removed 2,028 trunk wires and routed again (13,561 markers after the first pass, 0 after the tenth); 16 nets were left. The second round (222 diodes, 19 jumpers, 2,021 trunk wires removed) ended at no marker and 7 nets (two of them on SRAM pins, as in run 009). The connectivity count on ``6_route.odb`` found all 2,029 trunk and 1,903 leaf nets in one piece. Timing from the stage's extraction::

    setup_wns_ns ss_100C_1v60_aged -1.295
    setup_tns_ns ss_100C_1v60_aged -19.183
    hold_wns_ns ff_n40C_1v95 0.073

ECO stage
---------

The stage (``flow/eco.tcl`` as in ``1795c95``) put back 35 port buffers (25 inputs, 10 outputs; run 009's electrical check had found 27 switching ports without one), found no leaf driver more than 0.55 ns below the latest sink (so the skew trim added nothing), and measured one clkbuf_2 ahead of the clock pin's buffer as enough for the insertion target. Timing repair on the routed parasitics ended at -0.036 ns with one endpoint left (``u_early_stop.wb_changed_reg/D``), resizing 325 cells and cloning 29; 14 hold buffers went in. With the trunk wires removed, its detailed route went from 18,518 markers to none in eight passes, and three antenna rounds took the count from 45 to 7, 1 and 0 nets (the third round was the old loop's; ``c34f447`` now stops a round that does not reduce the count).

The stage's script was edited in the repository while the stage ran (``c34f447``, the antenna loop). OpenROAD reads a script as it goes, so the stage wrote ``7_eco.odb`` and ``7_eco.def`` and then stopped in its extraction::

    [ERROR STA-0341] incomplete command at end of file.

Its log also shows that ``global_connect`` skipped the 35 port buffers, which were marked do-not-touch to keep them from later repair::

    [WARNING ODB-0383] port_in_buf23808 is marked do not touch and will be skipped in global connections.

``runs/010_eco_completion.tcl`` took the mark off, connected their supply pins (none left unconnected), wrote the database again and ran the stage's extraction and reports; ``flow/eco.tcl`` now takes the mark off before ``global_connect`` itself (``2cf30b1``). The first part of the stage's own report (``7_eco.txt``) was lost with the stop; the figures above are from its log and from the database. After the ECO, from its extraction::

    after | ss_100C_1v60_aged setup -1.035 hold 0.486 | ff_n40C_1v95 setup 1.971 hold 0.092

The repair's -0.036 ns did not survive the detailed route: the worst path (``wb_entry[1]_reg`` of lane 0 to ``u_early_stop.wb_changed_reg/D``) now has a rerouted nor2_8 driving 0.239 pF at a 1.4 ns slew, and 48 more endpoints miss, most of them into the inverse rotator. Repair on estimated parasitics for the nets it changes, followed by a detailed route, is not enough for this path; the RTL path itself (31 stages from the register file's write-back read through each lane's comparison into one flag) has been the worst since run 003.

Finishing stage: one-point wires
--------------------------------

Run 009's sign-off found 351 minimum-area markers (m3.6, m4.4a) on clock nets, each a bare via enclosure. The router writes a via landing's area patch on a non-default-rule net as a path of one point with an extension (``NEW met3 ( 1580790 501500 300 )`` in the DEF), and neither KLayout's DEF reader nor the database's shape iterator draws a path without length. ``flow/wire_stubs.py`` gives each such path a 10 nm second point from the same junction; on run 009's routed database it found 228, of which 163 lay in no drawn shape, and none after. In run 010 the ECO stage's final detailed route left no one-point path, so the finishing stage changed nothing (``8_wire_stubs.txt``: 0); its ``--check`` mode passes on the final database and fails on a copy with one such path added (``make check-wire-stubs-fault``).

The finishing stage, GDS stream and timing view ran with the recipes of ``52ca7f8`` outside ``make``, since the running ``make`` had stopped on the ECO stage. To keep ``make`` from running the antenna and ECO stages again in this build folder, their stamps were rewritten and their databases touched; the antenna stage's present script behaves as the one that ran (both rounds reduced the count), but the present ECO script differs from what ran (``c34f447``, ``2cf30b1``), so a clean checkout gives an ECO stage that is not this run's.

Own checks on the final database
--------------------------------

Each ran on ``build/flow/final`` (``make`` targets with the final files held as made):

- ``check_clock_tree.tcl``: dec_clk mean insertion 3.529 ns at the aged corner (3.325 to 3.675 allowed), skew 0.584 ns aged, 0.295 ns tt and 0.194 ns ff; hclk skew 0.047 ns aged. Pass at every corner. In run 009's snapshot, without the ECO's trims and with 188 trunk nets open, they were 2.795 ns and 0.708 ns.
- ``check_clock_trunks.py``: all 2,030 trunk and 1,903 leaf nets in one piece; 808 trunk nets with met1 or met2 wire away from their pins, so the report fails (run 009: 913).
- ``wire_stubs.py --check``: pass. ``scan_shift.py`` on the routed netlist: all 11,011 scan flip-flops on 40 chains, none failing. Four-state reset simulation: pass. Floorplan check: 8 of 8. ``make peer-reset-paths``: 65 endpoints, fails (R14).
- Fault tests (``make own-faults`` targets): the floorplan, clock (trunk rule, gate feed, open trunk net, skew), wire stub, scan shift and four-state checks each fail on their damaged inputs.

Sign-off
--------

``signoff run signoff/ldpc_decoder.toml -j 7 --record`` on the final database (started 01:39, with run 011's ECO stage beside it):

============  ======  ==================================================================================
check         result  figure
============  ======  ==================================================================================
lock          pass
design        pass
size          pass
structure     pass
bench         pass    12 runs
equiv         pass    routed netlist against the synthesized one
coverage      pass
crossings     pass    9 of 9
antenna       fail    nothing over the ratio; fails only on run 009's row in ``signoff/pending``
placement     pass
grid          pass
parasitics    fail    every loaded net annotated in one piece; fails only on run 009's row
corners       pass
gatesim       pass    24 of 24
power         pass
macros        pass
slack         open    setup -1.036 ns aged, 49 of 24,131 endpoints, TNS -13.08 ns; shift mode and hold pass
electrical    open    445 slew pins aged (SRAM din up to 5.7 ns), 19 capacitance pins, SRAM dout1 40 fF at ff
clocks        open    clock-pin slew 264 ps at tt, 5,739 of 11,011 pins
exceptions    pass
constrained   pass
mutants       pass
sdc           pass
routing       fail    no open net and no marker; fails only on run 009's row
ir            pass
rtl           open    614 registers differ, as in run 009
lvs           fail    11 of 11 items pass; fails only on run 009's row
drc           fail    0 markers; fails only on run 009's row
record        fail    figures written to ``runs/signoff.csv``; fails only on run 009's row
goals         pass
============  ======  ==================================================================================

The verdict was ``SIGNOFF FAIL`` (20 passed; failed: routing, antenna, drc, lvs, parasitics, record; open: rtl, slack, clocks, electrical). The six checks that failed did so only on rows of ``signoff/pending`` with nothing under them, and those rows are removed. Hold: +0.072 ns at ff, +0.165 ns at tt, +0.405 ns aged; static IR drop 0.047%; cell area 693,798 um2; power 172.4 mW on the sustained workload. The rest of ``signoff/pending`` now carries run 010's figures.

Findings for the next run
-------------------------

- Timing: the ECO's repair works with estimated parasitics on the nets it changes and is followed by a detailed route and antenna rounds that it does not see. The write-back path needs a pipeline stage in the RTL (reason: this slack report); the repair should be judged again on the extracted result.
- Antenna rounds put diodes on nets that the repair had just given weak buffers (message SRAM 1 din0[26]: a clkbuf_1 and 11 diodes, 5.7 ns). The SRAM data inputs want a strong driver next to the pin before routing.
- The clock-gate clusters and the synthesis of arrays are changed in commit ``effdc23`` (run 011), whose run had reached its ECO stage when this record was written.
- Never edit a stage's script in the checkout while that stage runs: OpenROAD reads the script as it goes.
