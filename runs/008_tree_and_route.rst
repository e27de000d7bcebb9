Run 008: clock tree and detailed route on the run 007 placement
===============================================================

We rebuilt every stage from a clean build folder (``make place`` repeated run 007 exactly: WNS +0.007 ns aged, +1.969 ns ff, hold +0.077 ns ff) and ran ``make cts`` and ``make route`` on it.

Clock tree
----------

``flow/cts.tcl`` now puts the balancing delay cells right ahead of each leaf driver. The tree step reported::

    clock gates split into 1392 more copies
    dec_clk: 1777 leaf drivers, trunk depth 8, 10 inverters
    hclk: 6 leaf drivers, trunk depth 1, 2 inverters
    balance round 1: mean 3.345 ns, spread 0.867 ns, common latency 3.508 ns, 1350 delay cells
    balance round 2: mean 3.484 ns, spread 0.454 ns, common latency 3.508 ns, 40 delay cells

Timing repair after the tree started from -2.224 ns at the enable pins of the clock-gate copies, which sit at their registers' centroids far from the enable logic, and ended at +0.066 ns (``u_early_stop.wb_changed_reg/D``, the write-back path into the early-stop flag). 209 hold buffers went in.

Routing
-------

``flow/route.tcl`` stopped at its first antenna repair with::

    [ERROR GRT-0183] Net dec_clk_trunk_8_244_net: heap underflow during 3D maze routing.

The later repair rounds already lifted the trunk rule around ``repair_antennas``; the first one now does the same, and the run was started again from the tree database.

Global routing had no overflow (GRT-0096, 5.97 m)::

    met1            645638        210822           32.65%             0 /  0 /  0
    met2            683942        225888           33.03%             0 /  0 /  0
    met3            725579        174100           23.99%             0 /  0 /  0
    met4            462112         75155           16.26%             0 /  0 /  0

Detailed routing (8 threads) fell from 47,468 markers after the first pass to 233 after the fifth, and then stayed between 203 and 263 up to the 64th pass. The last passes took several minutes each, so the whole call took about 1 h 45 min. Every remaining marker is on met4 at the side faces of the three SRAMs that the floorplan turns by 90 degrees::

    violation type: NS Metal
        srcs: net:u_post_store.g_macro\[5\].u_sram.rd_data\[16\]
        bbox = (2460.0800, 796.9300) - (2460.2300, 797.1200) on Layer met4

=================================================  ========  =======  =====
SRAM face (x of the face)                          NS Metal  spacing  short
=================================================  ========  =======  =====
message SRAM 0, R270, write face (70.4 um)         49        0        0
message SRAM 0, R270, read face (486.9 um)         0         49       0
posterior SRAM 5, R90, read face (2460.1 um)       53        7        0
posterior SRAMs 4 and 5, R90, write face (2857.6)  59        2        2
=================================================  ========  =======  =====

The SRAMs' data pins are met4 rectangles 0.38 x 1.06 um on the long faces. In R0 and MX those faces are horizontal and met4, which runs vertically, reaches each pin end-on; the seven upright SRAMs have no marker. Turned by 90 degrees, the pins stand on a vertical face and met4 has to reach them sideways, which leaves notches under the minimum step (NS Metal) and wires too close to the macro's met4 obstruction.

Antenna repair after the detailed route found 148 nets over the ratio, put in 990 diodes and routed again. That second call also stopped falling after its fifth pass, at 425 to 476 markers, all on the same three faces, and took another 1 h 45 min. Its antenna check then found 20 nets, and a third call began. We stopped the run there, since it could not end within the session, and the script had written no database after the first detailed route.

Fixes that follow
-----------------

- Each detailed route is capped at ten passes (``-droute_end_iter``), in routing and in the ECO stage, since later passes changed nothing here and cost minutes each.
- Routing is split in two stages with a database each: ``flow/route.tcl`` (global route, antenna repair on the guides, detailed route) writes ``6_1_droute.odb``, and ``flow/antenna.tcl`` (antenna rounds, fill, extraction, reports) writes ``6_route.odb``. The clock-tree, routing, ECO and finishing stages now rerun only when the content of their scripts changes, as the stages up to placement already did, so a later session resumes from the last database it finds.
- The markers need a change at the turned SRAMs (review finding R12). We probed one candidate: two detailed routes of the tree database side by side (7 threads each, no antenna repair, three passes), one with ``-via_in_pin_bottom_layer met3 -via_in_pin_top_layer met4``. After the first pass both reported exactly the same 41,108 markers, with the same 179 NS Metal on met4, so that option does not change how the router reaches these pins. Both probes were then stopped. What is left is to stand those SRAMs upright.

=====================================  ===================  ====================
probe, first pass                      default              via in pin, met3-4
=====================================  ===================  ====================
markers                                41,108               41,108
NS Metal on met4                       179                  179
=====================================  ===================  ====================
