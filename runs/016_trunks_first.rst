Run 016: trunks routed first, one global route with the trunk rule
==================================================================

Run 016 builds the RTL of ``1873086`` with ``make layout`` from an empty build folder at 12 threads, with the flow of ``55dbeb3``. It is the first attempt at the trunk rule's cause and it carries the electrical fixes that run 015's diagnosis called for:

- the trunk nets are routed first and alone, with met3 and met4 as the only routing layers, and their wires are then marked fixed, so that the detailed route of every other net keeps them (``flow/route.tcl``, ``flow/trunk_wires.py``, ``flow/droute.tcl``);
- one global route with the trunk rule serves the repair and the detailed route, and the stage stops if the router drops the rule from a net (GRT-0273);
- every repair cuts nets at 600 um, a length derived in the specification from routed wire at the aged corner;
- the scan controls have no minimum input delay in the flow's constraints, so hold repair puts no cell on a path from them.

Probes beside the run used 3 to 4 threads and wrote nothing into the run's build folder. A first start of the route stage stopped with EST-0104 in ``repair_design`` after a second global route in one session; ``55dbeb3`` puts the antenna repair and its route without the rule into a session of their own.

Diagnosis of the trunk report
-----------------------------

The report's summary line counts exceptions, not nets: run 015's final database has 3,249 exception lines on 1,172 of its 3,763 trunk nets. The pending row and run 015's record said "3,249 of 3,763 trunk nets", which is wrong, and run 013's 1,150 was also a count of lines. The count by stage, with the same script on the stored databases of runs 014 and 015:

==========================  ====================  ====================
database                    run 014               run 015
==========================  ====================  ====================
first detailed route        2,846 on 1,083 nets   2,906 on 1,130 nets
antenna stage               n/a                   3,241 on 1,169 nets
final                       3,216 on 1,127 nets   3,249 on 1,172 nets
==========================  ====================  ====================

So the exceptions arise in the first detailed route, and the antenna and ECO rounds, which lay the trunks again, add about 40 nets. ``scripts/trunk_exceptions.py`` breaks down run 015's final database (global-route cells of 6.9 um)::

    trunk nets: {'tree': 1035, 'pad': 2728}
    trunk nets with an exception: {'tree': 738, 'pad': 434}, of them with every pin in one gcell: {'tree': 2}
    met1/met2 segments away from pins: 2482; vias below met3 away from pins: 767

By layer and length, nearest pin and clock level (segments of met1 or met2 away from every pin)::

    met2 under 10 um 1,318   10 to 20 um 493   20 to 50 um 32
    met1 under 10 um 564     10 to 20 um 70    20 to 50 um 4    over 50 um 1
    tree nets: buffer input 666, delay-cell input 621, driver output 344, inverter input 284, clock-gate CLK 35
    delay-cell nets: clock-gate CLK 270, driver output 256, buffer input 6
    inside the nearest pin's global-route cell 369, leaving it 2,113
    clock level 14: 1,433, level 15: 532, level 13: 270, level 12: 121, levels 0 to 11: 126

Nearly every exception is a short hop of 5 to 20 um between pins of the lowest levels: from the last inverters of the tree to the delay cells and leaf drivers, and along the delay-cell chains that the balance step puts ahead of 2,716 leaf drivers (2,728 of the 3,763 trunk nets are such delay-cell nets). No SRAM clock pin is on a trunk net. Only 30 trunk nets carry an antenna diode, 26 of them with an exception, so the diodes are not the cause. A typical net, ``dec_clk_trunk_9_120_net``, is a clkinv_16 with six delay cells within 30 um: its guides hold met3 and met4 between the pins' cells, and the router laid it on 29 um of met1 and 45 um of met2 with no met3 at all.

Two probes on run 015's first detailed route, each with every wire removed and only the trunk nets' guides kept, so that the trunks were routed alone (3 threads, 5 passes):

=====================================  ============================  ==================
routing layers for the trunk nets      trunk report                  markers
=====================================  ============================  ==================
met1 to met4 (as in the flow)          2,543 on 1,092 nets           0
met3 and met4 only                     0 exceptions                  1,484 (843 nets)
=====================================  ============================  ==================

Routed alone, with no signal wire to take their access tracks, the trunks keep 88% of their exceptions, so the router's own choice of met1 and met2 for short hops is the main cause, not competition for the tracks. With met3 and met4 as the only routing layers every pin is reached by a stacked via and the report is clean, but after five passes 1,484 markers remain (1,345 met3 spacing, 139 shorts), 1,142 of them between two trunk nets, mostly between the stacked vias of a delay cell's input and output, 2.5 um apart, under the double spacing of the rule.

Which flow change moved run 013's 1,150 exception lines to run 014's 3,216 cannot be isolated on this machine: run 013's route script stops here with GRT-0228 (run 014), and run 013 ran on another machine. The increase was already there after run 014's first detailed route (2,846), so it arose in the route stage, where ``e3a7233`` changed only the source of the guides: a fresh global route after the repair and the antenna repair, where run 013 kept the route made before the repair.

Scan controls
-------------

In run 015 four dlygate4sd3_1 cells sat between scan_mode and the two reset muxes, and four more at the root of the scan enable tree. The flow left both scan controls free with an input delay of zero, so hold repair saw a removal check from scan_mode through the reset mux to the asynchronous resets. No mode times that path: func.sdc holds scan_mode at 0 and shift.sdc at 1, so a change of scan_mode is a mode change, and the same holds for scan_en. Since ``9e36384`` the flow gives both controls a maximum input delay only. A probe on run 015's final database with that constraint finds no hold path from either port (``No paths found.``), and with the old minimum of zero the removal check on ``u_dec_regs.failed_count[9]_reg/RESET_B`` from scan_mode passes only by the delay cells (+0.51 ns).

Synthesis to the clock tree
---------------------------

Synthesis repeats run 015 (53,065 cells, 49,966 logic cells). The placement repair with the 600 um limit found 799 long wires and inserted 1,409 buffers in 1,052 nets (run 015: 829 buffers in 613 nets). After placement the aged corner reads +0.633 ns on ideal clocks. The tree stage balanced with 2,712 delay cells in its first round and 11 in its second, as in run 015, and ends at +0.190 ns setup aged, +0.093 ns hold at ff and a dec_clk mean latency of 3.537 ns.

Route stage
-----------

From ``6_route_repair.txt``::

    before antenna repair, without the trunk rule: setup -0.514 ns, slew violations 110
    after antenna repair, without the trunk rule: setup -0.596 ns, slew violations 828
    before repair, on the route with the trunk rule: setup -0.708 ns, slew violations 1015
    after repair, on the route that gives the guides: setup 0.037 ns, slew violations 5

The antenna repair, now with diodes only, found 1,661 violations on the route without the rule and inserted 7,053 diodes in five iterations, which took the slew misses from 110 to 828. The global route with the trunk rule ended without overflow and without GRT-0273, and the incremental route of the repair on it ran without GRT-0228. The repair (527 buffers, 357 cells resized) left 5 slew misses and +0.037 ns on the route that gives the guides, where run 015 had 222 misses and -0.261 ns.

The trunk nets alone, on met3 and met4, took ten passes: 10,639 markers after the first, 1,172 after the last, and the report lists 1,022 (972 met3 spacing, 50 shorts). 783 of them are between a tree net and a delay-cell net, at the stacked vias of a delay cell's input and output, which sit 0.3 to 2.6 um apart (clkbuf_2 and clkdlybuf4s15_1) under the rule's double spacing, and 92 are with the power grid's vias. ``flow/trunk_wires.py`` fixed the wires of 3,036 trunk nets and left the 720 nets named by a marker routed, so that the detailed route could mend them. On the fixed database the trunk report reads ``3756 trunk nets, 3029 leaf nets, 0 exceptions`` (the leaf nets are not routed yet).

The detailed route of every other net kept the 3,036 fixed trunk wires and mended the 720 released ones. It went from 58,017 markers after its first pass (run 015: 43,019 after the first pass) to 9 after its tenth, all shorts between signal nets, which the antenna stage's routes take up. The trunk report on its database::

    3756 trunk nets, 3029 leaf nets, 1930 exceptions

The exceptions lie on 304 nets, every one of them among the 720 released nets, against 2,906 on 1,130 nets after run 015's first detailed route. None of the fixed trunks has one. 232 of the 304 are tree nets of the last level, from the last inverters to the delay cells and leaf buffers, and 54 are delay-cell nets.

Antenna stage, first start
--------------------------

The first antenna round found 284 nets over the ratio after the detailed route (run 015: 463) and left 12, the second left 1, and each detailed route ended at 0 markers. Before each route the stage removed the routed wires of the released trunk nets (715, then 727) and released no fixed one, since no repair changed a fixed trunk's pins. The check of clock-net connectivity after the stage then stopped the run::

    3756 trunk nets, 3029 leaf nets, 3 exceptions
      dec_clk_pad_1_1713_1_net: not routed
      dec_clk_pad_1_2094_1_net: not routed
      dec_clk_trunk_9_178_net: not routed

The three nets had fixed wires on met3 and met4 after the first detailed route, and kept their pins and guides. A probe that ran the first round's antenna repair on the first detailed route's database shows their wires still fixed after the repair and after the removal of the routed trunk wires, so the detailed route itself dropped them and laid nothing in their place, since the router does not route a net that it takes for fixed. Why the router dropped these three and kept the other 3,033 was not found. ``c1417b9`` routes again, after every detailed route of the antenna and ECO stages, any trunk net left without a wire, and stops the stage if one is still without. The stage ran again from the first detailed route with that script.

Its extracted figures, on the database with the three nets unrouted, were setup -0.133 ns aged (TNS -1.598 ns), hold +0.066 ns at ff, and 49 pins over the slew limit, the worst at 1.07 ns (``_56775_/A0``, ``_56532_/A2``, and message SRAM 0 addr1[7] at 1.06 ns). Run 015's antenna stage had 455 pins on 50 nets over the limit, the worst above 2 ns: cutting nets at 600 um and repairing on the route that gives the guides removed the long-net misses.

Antenna stage, second start
---------------------------

With ``c1417b9`` the stage repeated the first start exactly up to the second round's detailed route (284, 12 and 1 nets over the ratio; 0 markers after each route), which again left the same three trunk nets without a wire. The added detailed route then ended at 0 markers without laying them either::

    trunk nets without a wire after the detailed route: 3 (dec_clk_trunk_9_178_net, dec_clk_pad_1_1713_1_net, dec_clk_pad_1_2094_1_net)
    Error: antenna.tcl, 19 trunk nets still without a wire: dec_clk_trunk_9_178_net, dec_clk_pad_1_1713_1_net, dec_clk_pad_1_2094_1_net

So the router neither keeps nor routes these three nets, although they have pins, guides and no wire, and the stage stops as it should. The stage wrote no database; the run stands at its first detailed route. Why the router skips them is the next thing to find (their guides, and the state the router reads from the database for a net that once held a fixed wire), before the ECO, the finish and sign-off of run 016 can follow. Nothing after the antenna stage was run, so run 016 has no sign-off, no own checks on a final database and no layout picture.

Cause of the lost trunk wires
-----------------------------

The cause was found after the run by reading the sources of OpenROAD's global and detailed routers, and run 017 confirmed it. ``repair_antennas`` places each diode and then recomputes pin access for the cells in the rows beside it. Every net on a pin whose access point is rewritten is marked dirty, and the incremental update destroys the wires of dirty nets, whatever their type, even when their pins have not moved. The detailed router of the same session had read those nets as fixed in its first route, and it keeps that mark for the session. It therefore routes such a net again from its guides but never writes a fixed net back to the database, so the net stays without a wire and without a marker. The three nets had 66, 3 and 0 new diodes inside their pin boxes. The recomputed cluster of cells reaches beyond the diode's own neighbours, which is how a net with no diode in its pin box can lose its wire too.

Since ``8918d83`` the antenna and ECO stages keep a copy of every fixed trunk wire before the repair and put it back on any trunk net whose wire is gone while its pins are where they were. A trunk net still without a wire after a detailed route is routed again after ``pin_access``, which reads the whole design from the database and so clears the router's marks. In run 017 the second antenna round put back three wires and no net was left without one (``runs/017_tree_and_kept_trunks.rst``).
