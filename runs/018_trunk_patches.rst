Run 018: fixed trunk wires at their real width, short trunk nets in the detailed route
=======================================================================================

Run 018 is the closing run: ``make signoff SIGNOFF_ARGS="--record -j 12"`` from an empty build folder on ``eef662c``, at 12 threads, with the RTL of ``1873086``. Synthesis, floorplan, placement and the tree stage ran first on ``7f2bcba``, whose scripts for those stages are the same, and every later stage ran on ``eef662c``. It carries three changes against run 017, each from a cause found on run 017's databases.

Met3 spacing at the fixed trunk wires
-------------------------------------

Run 017's sign-off found 42 met3 spacing violations in its routing check and 44 of rule m3.2 in the GDS, each between a fixed trunk wire and a signal wire, while the router counted none. On run 017's final database, at the routing check's marker at (1353.78, 1247.045) um::

    dec_clk_pad_1_1630_1_net  met3  1350.720 1247.160 1356.840 1247.760   (0.60 um wide, trunk rule)
    net18596                  met3  1352.480 1246.630 1355.080 1246.930   (0.30 um wide)

The two wires are 0.23 um apart. The router's database reader passes over a path's rule code and gives every segment the layer's default width, so it read the trunk wire as 0.30 um wide on the same centre line, 0.38 um from the signal wire, which is legal. The router keeps a fixed wire as it reads it, and so it laid signal wires at minimum spacing from a wire half as wide as the real one. Run 015, which laid its trunk wires again in each route with the rule in force, had none of these. A short script that lists met3 and met4 wires of other nets closer than 0.3 um to a double-width trunk segment found 25 spots on 24 net pairs on run 017's first detailed route and 32 on its final database, at the routing check's places. It was used as a probe and is not part of the flow.

The reader does take a wire's patch rectangles at their own size. ``flow/trunk_wires.py`` now adds to each fixed trunk wire one patch rectangle for each double-width segment, exactly covering it, so the router sees the real metal, and ``make finish`` strips the patches again before extraction and the GDS (``trunk_wires.py STRIP``). On run 017's fixed-trunk database the stripped wires equal the originals code for code on all 68,006 nets, the trunk report and the opens check gave the same result with and without the patches, and on its final database the antenna check found no net over the ratio with them, as without.

Short trunk nets
----------------

Trunk attempt 3 of run 017 (``runs/017_tree_and_kept_trunks.rst``) is now in the flow: a trunk net whose two pins lie at most 3 um apart lies wholly within the pin-access reach, and it leaves the trunk-only route for the detailed route of every other net (``flow/route.tcl``).

New nets of the ECO
-------------------

The ECO repairs a net that it makes on its pin loads only (EST-0027), since such a net has no parasitics until it is routed. Run 017's second pass drove 709 um of new wire from a ``clkbuf_2`` at 1.34 ns. A new net can be as long as the 600 um cut, and only a ``buf_4`` or larger holds that under 1.0 ns at the aged corner, so ``buf_2`` and ``clkbuf_2`` now join ``buf_1`` and ``clkbuf_1`` outside the stage's repairs.
