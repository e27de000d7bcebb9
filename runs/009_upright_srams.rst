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

Routing
-------

Antenna repair on the guides found 1,730 violations and left 47 after five iterations. Detailed routing (8 threads, at most ten passes) then ran::

    pass        0       1       2      3    4   5   6  7
    markers 49,453  19,922  18,201  2,562  496  79  14  0

in 1 h 06 min, the last passes in seconds. The seven SRAMs that were already upright had routed clean in run 008, and the three that were turned now route clean too. Two antenna rounds on the routed wires followed (116 nets over the ratio, then 900 diodes and 38 jumpers, each round with its own detailed route ending at no marker); ``check_antennas`` still finds 8 nets, two of them on SRAM pins (``din0[0]`` of message SRAM 2, ``addr1[7]`` of message SRAM 0).

Timing from the flow's extraction (``6_route_timing.txt``)::

    setup_wns_ns ss_100C_1v60_aged -1.237
    setup_tns_ns ss_100C_1v60_aged -26.652
    hold_wns_ns ff_n40C_1v95 0.048

The worst path is the write-back into the early-stop flag again: 31 stages from ``wb_entry[3]_reg`` in lane 0 to ``u_early_stop.wb_changed_reg/D``, with the capture clock 0.23 ns earlier than the launch clock. The ECO stage's repair took it to -0.140 ns with one endpoint left (``7_eco.log``), and 58 hold buffers went in.

Sign-off snapshot
-----------------

While the ECO stage ran, the finishing stage made the hand-off views of ``6_route.odb`` into a separate folder and ``signoff run`` judged them (``build/snap``, not part of ``make``). The checks that ran before this record was written:

============  ======  ==================================================================================
check         result  figure
============  ======  ==================================================================================
lock          pass
design        pass
size          pass
bench         pass    12 runs
structure     pass
coverage      pass
equiv         pass    routed netlist against the synthesized one
crossings     pass    9 of 9, with hresetn straight into the AHB slave
mutants       pass
gatesim       pass    24 of 24
grid          pass
placement     pass
macros        pass
power         pass
corners       pass
constrained   pass
exceptions    pass
sdc           pass
antenna       fail    8 nets
parasitics    fail    188 trunk nets of 65,508 loaded nets have an RC network in two pieces
electrical    fail    1,677 slew pins at the aged corner (antenna diodes on a few nets, before the ECO), SRAM read pins over 27.6 fF at tt and ff, 27 input ports without a buffer
slack         fail    setup -1.238 ns func aged; shift mode: reset paths miss by up to 5.8 ns
clocks        fail    clock-pin slew 265 ps at tt (150 allowed), 5,722 of 11,011 register clock pins
ir            pass    static, each SRAM at 5 mW
rtl           fail    614 of 10,869 registers' next states differ from the RTL
routing       fail    188 open trunk nets, 351 minimum-area markers on clock spine nets
lvs           fail    the same 188 opens; 10 of 11 items pass
drc           fail    m3.6 (249) and m4.4a (102) minimum area on clock spine and trunk nets; 3 of 5 items pass
goals         pass
record        fail    no runs/signoff.csv yet
============  ======  ==================================================================================

Findings that follow:

- In shift mode hresetn now has an input delay on hclk, and with the crossing bound of 12.82 ns its path into the dec_clk domain's peer reset synchronizer misses by 4.6 ns; dec_rst_n reaches ahb_hrdata through the raw peer indication (R14) and misses the shift output budget by 5.8 ns. The plan holds both resets inactive in shift mode, which ``constraints/shift.sdc`` should state by case analysis.
- The 188 trunk nets with a split RC network are open: sign-off's routing check reports each (for example ``dec_clk_trunk_9_42_net``, where a clock-gate copy's CLK pin on met1 does not reach the other pins). A connectivity count of the wire shapes and pins of three of them gives one piece each in ``6_1_droute.odb``, after the first detailed route, and two pieces each in ``6_route.odb``, after the antenna stage. No diode or pin was added to those nets, so the antenna stage's handling of the trunk rule and its detailed routes opened them; the exact step is not found yet. The routing check also finds 351 minimum-area markers on met3 and met4 of the clock spine nets, which the router's own check does not report.
- Timing repair removed the buffers of 27 input ports (ahb_haddr among them); the flow must keep its port buffers.
- The clock-gate copies drive up to 40 registers each, which gives 265 ps at their clock pins at tt. Smaller clusters are needed.

ECO stage
---------

The ECO stage's repair went as above, but its detailed route stopped at the end of its fourth pass on the same nets::

    Error: checkConnectivity break, net dec_clk_trunk_9_139_net
    [ERROR DRT-0206] checkConnectivity error.
    Error: eco.tcl, 129 DRT-0206

So ``make layout`` ended without a final database, and no hand-off view comes from ``make`` in this run. The next run has to keep the trunk nets whole through the antenna stage (checked by the same connectivity count before the ECO) and then take the ECO and finishing stages again.

The sign-off snapshot's ``rtl`` check also failed: 614 of 10,869 registers of the routed netlist have next states that differ from the RTL's (``load_wr_data`` of the loader among them), while ``equiv`` proves the routed netlist equal to the synthesized one. The cause, in synthesis or in the comparison of unreset registers, is not found yet.

Own checks on the snapshot
--------------------------

With the ECO stage stopped, the project's clock checks ran on the snapshot's views (``build/snap/final``):

- ``check_clock_tree.tcl`` at the aged corner: mean insertion 2.795 ns (3.325 to 3.675 allowed) and skew 0.708 ns, so both fail; at ff the skew is 0.254 ns. The tree was balanced on placement estimates, and the ECO stage's insertion trim, which makes up the routed shortfall, did not run. The 188 open trunk nets also leave some latencies without their full wire load.
- ``check_clock_trunks.py``: its fault test showed that a 200 um met2 wire starting at a pin passed as pin access, because a shape counted as near a pin when any part of it was. A shape now counts as pin access only when all of it lies within 5 um of a pin, and the fault test damages one trunk net that feeds a buffer and one that feeds only clock gates; both are reported. With the corrected rule the report finds 913 of 2,029 trunk nets with wire on met1 or met2 away from their pins in the snapshot, and 772 already after the first detailed route (``6_1_droute.odb``), for example 48 um of met1 on ``dec_clk_trunk_8_1_net``. Global routing keeps trunk nets on met3 and met4, but the detailed router does not, so the trunk rule needs a layer limit that the detailed router obeys.

The snapshot's verdict was ``SIGNOFF FAIL`` (20 checks passed; rtl, routing, antenna, drc, lvs, parasitics, slack, clocks, electrical and record failed). Its DRC found only minimum-area markers on met3 and met4, on the same clock nets as the routing check.

Where the open trunk nets come from was narrowed after the run on a copy of ``6_1_droute.odb``: taking the trunk rule off, repairing antennas (79 diodes) and putting the rule back leaves three of the open nets whole, so the opens come from the antenna stage's detailed route or what follows it. A copy of that detailed route (ten passes, ending at no marker) leaves four of the open nets in two pieces each, and fill and global_connect change nothing after it: the incremental detailed route of nets that keep their non-default rule opens them without a marker. The guides of ``dec_clk_trunk_8_1_net`` hold met1 and met2 only at its pins, yet the detailed router laid 48 um of met1 on it, so the router leaves the guides of trunk nets and the trunk rule needs its own enforcement there.

A second copy ran the same detailed route with the trunk rule off and put the rule back afterwards. The four nets stay whole, but the rerouted trunk parts then carry the default width, and the trunk report counts 1,110 trunk nets with exceptions against 913. Neither order is a fix. The next run should keep the rule on and route the trunk nets whole, for example by taking the wires of every trunk net that the antenna repair touches, or that a connectivity count finds open, and routing them again from new guides, as the ECO stage does for changed nets, with the trunk report and that count run after each detailed route.
