Run 026: a trunk repair stage after the marker stage, narrowed
==============================================================

Run 025 passed sign-off, but its trunk report (663 exceptions on 165 trunk nets) and its trunk spacing check (159 places on 131 nets) stayed above the figures listed at run 020 (546 on 214, and 122 on 111). Run 025's record gives the causes: trunk nets laid again among routed signal nets take met1 and met2 hops to their pins, and the detailed router holds other nets only to the LEF's 0.3 um from a fixed trunk wire. The trunk repair stage of ``d23fffd`` mended both on the nets it reached but took up 4,205 signal nets, and its routes did not converge.

Run 026 narrows that stage. Every trial below starts from run 025's marker database (``7_2_markers.odb``, flow of ``bda4244``) in a copy of run 025's build folder, with ``make build/flow/7_4_trunk_markers.odb -o build/flow/7_2_markers.odb`` at 12 threads: the ``-o`` keeps the ECO and marker stages as run 025 made them, since ``484f36b`` and ``0b6fd69`` change their scripts (a pass that routes nothing, and the fillers in the marker stage's antenna rounds) in cases that run 025 did not meet. The stage:

1. The trunk report and the spacing check on the marker database name the nets (``flow/trunk_neighbours.py nets``).
2. Every trunk wire is fixed (``flow/trunk_wires.py``). The chosen trunk nets lose their wires, and so do the signal nets within 1.5 um of their pins, on their met3 and met4 guides, or beside a trunk wire; those keep their guides in a file. The trunk nets are routed alone on met3 and met4 (``flow/trunk_repair.tcl``).
3. A trunk-route marker between a trunk net and a signal net is handed to the signal net (``trunk_neighbours.py markers``); the other trunk nets with markers keep routed wires. The trunk wires are fixed.
4. The signal nets get their guides back and are routed with an obstruction grown by the layer spacing (0.3 um) round every double-width fixed trunk segment away from pins (``flow/trunk_clearance.tcl``); the obstructions come off before the database is written.
5. The signal nets that the clearance route's markers name are routed again without obstructions, followed by the antenna rounds with the fillers taken off and put back (``flow/trunk_markers.tcl``).

Trials
------

=========================================  ==========================  ==========================  ==========================
figure                                     first (``2690a04``)         second (``28ffccb``)        third (``252aeae``)  
=========================================  ==========================  ==========================  ==========================
trunk nets laid again                      18 (203 exceptions)         30 (226)                    30 (226)
signal nets taken up                       722                         1,722                       1,662 (748 kept)
trunk route markers, passes 0 to 10        262 ... 6                   307 ... 4                   369 ... 54 (6 passes)
clearance route markers, passes 0 to 10    5,988 ... 226               16,055 ... 51               not run
trunk report after the clearance route     466 on 149 nets             464 on 138 nets             not run
spacing check after the clearance route    0 places                    0 places                    not run
marker route                               882 ... 399 (7 passes)      448 ... 116 (10 passes)     not run
=========================================  ==========================  ==========================  ==========================

First trial: the trunk nets that the ECO changed (pins unlike the route stage's database) and that the trunk report lists, 18 of 73 changed nets. The trunk route took 20 minutes. The clearance route (8,808 obstructions) ended at 226 markers, all within 180 by 60 um near x = 1,000 um, y = 550 um (116 of them in one 20 by 10 um box), met1 and met2 shorts and spacing between signal nets. Its antenna round then stopped on DPL-0036: the ECO had placed the fillers, and ``repair_antennas`` could not place 18 diodes among them. That step was run again by hand with the antenna rounds moved to the marker route (``0b6fd69``) and gave the same 226 markers. The marker route released the 63 signal nets named and went from 882 markers to 399 in 7 passes, and was stopped. The area holds 77 clock cells and 96 antenna diodes, and four of the 18 nets (``dec_clk_trunk_9_65_net``, ``dec_clk_pad_2_559_1_net``, ``dec_clk_pad_1_2700_1_net``, ``dec_clk_pad_1_491_1_net``, 136 exceptions) have pins in it. Laid again there alone, the trunk nets' wire area in 140 by 80 um round it went from 20 to 340 um2 on met3 and met4 and from 76 to 4 um2 on met1 and met2 (a script on the marker and clearance databases), so the signal nets there lost met3 and met4 room that the double-width, double-spacing wires take.

Second trial: every trunk net with five or more exceptions and no pin in that area (30 nets, 226 exceptions; the 8 nets with a pin in it carry 180). The trunk route took 16 minutes and ended at 4 markers, all between clock nets. The clearance route (8,774 obstructions) ended at 51 markers after 10 passes, again in or beside the same area, and the marker route of their 21 signal nets stalled between 130 and 116 markers in passes 6 to 9 and was stopped.

Third trial: as the second, but the 748 signal nets with a shape in the crowded area keep their wires and no obstruction is put there.
The trunk route went 369, 121, 89, 57, 54 and 54 markers in its first six passes, slower than in the second trial, since the trunk nets that pass through the area now meet the kept signal wires there; its seventh pass had run for at least 9 minutes when the trial was stopped, 57 minutes after the stage began.

The trunk report and the spacing check after the clearance routes were run by hand (``flow/check_clock_trunks.py``, ``flow/check_trunk_spacing.py``) on ``7_3_trunk_repair.odb``, a database that still has markers and the patches of the fixed trunk wires. Their figures show what the stage does where it converges; they are not figures of a finished layout.

Result
------

No trial gave a database without routing markers, so none was finished or signed off. Run 025's final database stays the layout of record, with its figures: 663 trunk-rule exceptions on 165 trunk nets and 159 spacing places on 131 (run 020's listed figures: 546 on 214, and 122 on 111). The stage is taken out of the make chain again; its make rule is in ``flow/backend.mk`` at ``252aeae``, and its scripts stay in the tree.

Where the routes converge the stage does what it is for: each trunk net laid again alone has no exception, and with the obstructions the spacing check finds no place at all. Every marker that the routes could not clear lies in or beside one crowded area of the lane band near (1,000, 550) um, the area where run 023's ECO markers gathered too. There the trunk nets need met3 and met4 room that the signal nets already use, and neither taking those nets up nor leaving them in place let the router clear it within 10 passes. Not tried: more room in that area at placement or at the tree stage (its 96 antenna diodes and 77 clock cells), which needs a new layout from the placement onward.

Flow changes kept: the marker stage after the ECO and the new marker route take the fillers off for the antenna rounds and put them back (``0b6fd69``), since ``repair_antennas`` cannot place a diode among fillers; run 025's marker stage ran no antenna round, so its database is what the changed stage would have written, which was not run.
