Runs
====

One row a run that decided something. Timing is setup and hold WNS at the aged slow corner (hold at ff where marked), in ns. Area is the standard-cell area in um2.

===  ==========================  ==============  ======  =======  ===========  ========  ======  =======
run  change                      stage reached   WNS     TNS      hold         overflow  DRC     area
===  ==========================  ==============  ======  =======  ===========  ========  ======  =======
001  first synthesis, depth 24   synthesis       n/a     n/a      n/a          n/a       n/a     440,848
001  RF_DEPTH 22                 synthesis       n/a     n/a      n/a          n/a       n/a     427,376
003  first placement, depth 24   placement       -4.453  -21,412  +0.012 (ff)  n/a       n/a     n/a
003  scan enable, capture bands  placement       +0.000  0        +0.063 (ff)  n/a       n/a     n/a
004  global-route probe, 0.45    global route    +0.000  0        n/a          162       n/a     n/a
004  placer density 0.35         global route    +0.000  0        +0.025 (ff)  165       n/a     n/a
005  stock clock tree builder    clock tree      n/a     n/a      n/a          n/a       n/a     n/a
005  designed clock tree         clock tree      +0.055  0        +0.090 (ff)  n/a       n/a     n/a
006  tree, SRAMs as placed       global route    n/a     n/a      n/a          179       n/a     n/a
006  R0 SRAMs 0.3 um lower       global route    n/a     n/a      n/a          0         n/a     n/a
007  south row in the floorplan  global route    +0.007  0        +0.077 (ff)  0         n/a     n/a
008  tree on the run 007 place   clock tree      +0.066  0        +0.094 (ff)  n/a       n/a     n/a
008  first detailed route        detailed route  n/a     n/a      n/a          0         221     n/a
008  probe, via in pin met3-4    detailed route  n/a     n/a      n/a          n/a       41,108  n/a
009  upright SRAMs, msg 0 low    global route    +0.070  0        +0.088 (ff)  1,695 *   n/a     n/a
009  msg 0 midway up the west    detailed route  +0.014  0        +0.093 (ff)  0         0       n/a
010  trunks laid again, antenna  antenna stage   -1.295  -19.18   +0.073 (ff)  0         0       n/a
010  ECO: trims, port buffers    final           -1.036  -13.08   +0.072 (ff)  0         0       693,798
011  gate clusters, word arrays  antenna stage   -1.256  -8.94    +0.063 (ff)  0         0       n/a
011  ECO, finishing              final           -2.042  n/a      +0.100 (ff)  0         0       n/a
012  one-hot write-back select   clock tree      +0.097  0        +0.090 (ff)  n/a       n/a     n/a
013  changed flags, repair       antenna stage   +0.108  0        +0.068 (ff)  0         0       n/a
013  ECO, DRT-1231 retry         final           +0.113  0        +0.086 (ff)  0         0 *     725,902
014  rebuild, GRT-0228 stop      route stage     n/a     n/a      n/a          0         n/a     n/a
014  trunk cells held            route stage     n/a     n/a      n/a          0         n/a     n/a
014  repair without trunk rule   antenna stage   -0.237  -1.024   +0.083 (ff)  0         0       n/a
014  ECO, sign-off               final           +0.025  0        +0.090 (ff)  0         0 *     730,260
015  R14 handshake RTL           antenna stage   -0.237  -1.433   +0.086 (ff)  0         0       n/a
015  ECO: gate split, wire bufs  final           +0.028  0        +0.098 (ff)  0         0 *     731,810
016  trunks first, 600 um wire   detailed route  n/a     n/a      n/a          0         9       n/a
016  3 trunk nets lost           antenna stage   -0.133  -1.598   +0.066 (ff)  0         0       n/a
016  lost trunks routed again    antenna stage   n/a     n/a      n/a          0         0       n/a
017  tree with fewer pads        route stage     n/a     n/a      n/a          0         n/a     n/a
017  kept fixed trunk wires      antenna stage   -0.133  -1.601   +0.066 (ff)  0         0       n/a
017  ECO, first pass             final           -0.037  -0.037   +0.099 (ff)  0         41 *    749,540
017  ECO, second pass            final           +0.050  0        +0.098 (ff)  0         44 *    749,703
018  short trunks, patches       detailed route  n/a     n/a      n/a          0         23      n/a
018  antenna stage               antenna stage   -0.115  -0.526   +0.069 (ff)  0         0       n/a
018  ECO, first pass             ECO             -0.035  n/a      +0.094 (ff)  0         0       n/a
018  ECO, second pass            final           +0.051  0        +0.097 (ff)  0         0 *     749,374
019  release run, as run 018     final           +0.051  0        +0.097 (ff)  0         0 *     749,374
020  marker trunks again, met2   detailed route  n/a     n/a      n/a          0         7       n/a
020  antenna stage               antenna stage   -0.044  -0.077   +0.067 (ff)  0         2       n/a
020  ECO, second pass            ECO             +0.053  0        +0.100 (ff)  0         2       n/a
020  marker stage                final           +0.052  0        +0.098 (ff)  0         0 *     749,591
021  port repair, full decode    clock tree      -0.495  -0.495   n/a          n/a       n/a     n/a
021  one funct3 bit a wait       route stage     +0.037  0        +0.090 (ff)  0 *       n/a     n/a
021  trunk cells padded          route stage     +0.035  0        +0.064 (ff)  0 *       n/a     n/a
022  trunks planned, no rule     antenna stage   -0.286  -0.309   +0.072 (ff)  0         2       n/a
022  ECO, first pass             ECO             -0.367  n/a      +0.100 (ff)  0         0       n/a
022  ECO, second pass            final           -0.190  -0.190   +0.100 (ff)  0         0       761,440
023  res_ready into counters     clock tree      -0.213  -0.253   +0.094 (ff)  n/a       n/a     n/a
023  registered iss_ready        antenna stage   -0.103  -0.115   +0.078 (ff)  0         6       n/a
023  ECO, first pass             ECO             -0.282  n/a      +0.080 (ff)  0         202     n/a
023  ECO, second pass            ECO             -0.212  n/a      +0.083 (ff)  0         246     n/a
023  marker stage, sign-off      final           -0.214  -0.304   +0.083       0         139     748,778
024  late leaves, ECO pass 1     ECO             -0.287  n/a      +0.098 (ff)  0         144     n/a
024  ECO passes 2 to 4           ECO             -0.035  n/a      +0.100 (ff)  0         1       n/a
024  marker stage, sign-off      final           -0.033  -0.033   +0.099       0         0       746,163
025  routed nets kept, pass 1    ECO             +0.071  n/a      +0.098 (ff)  0         44      n/a
025  ECO passes 2 to 4           ECO             +0.111  n/a      +0.100 (ff)  0         1       n/a
025  marker stage, sign-off      final           +0.108  0        +0.100       0         0       744,799
026  trunk stage, 18 nets        trunk repair    n/a     n/a      n/a          n/a       226     n/a
026  trunk stage, 30 nets        trunk repair    n/a     n/a      n/a          n/a       51      n/a
===  ==========================  ==============  ======  =======  ===========  ========  ======  =======

``*`` run 009: a probe with three congestion iterations; the full global route had not converged after 74 extra iterations. Runs 013, 014 and 015: DRC of the GDS by sign-off; the router's own count after the ECO was 817, 643 and 0, and sign-off's routing and LVS checks find no open or short. Run 017: the router's count after each ECO pass was 0, and sign-off found 41 (first pass) and 44 (second pass) met3 spacing violations in the GDS between fixed trunk wires and signal nets. Runs 018 and 019: the router's count after the first detailed route was 23 and 0 after every later route; sign-off's DRC of the GDS found none. Run 020: the router's count was 7 after the first detailed route and 2 (one met2 short) after the antenna stage and each ECO pass, and 0 after the marker stage; its first three rows give the flow's figures, hold at ff. Its first-pass row gives the flow's extraction, hold at ff. Run 021: the timing columns are the tree stage's; the global route reached no overflow only by taking the trunk rule off one net (second row) and three nets (third row), on which the stage stops.

Records: ``001_register_file_depth.rst``, ``002_mutants.rst`` (testbench), ``003_placement.rst``, ``004_congestion_probe.rst``, ``005_clock_tree.rst``, ``006_sram_edge_overflow.rst``, ``007_south_row_fix.rst``, ``008_tree_and_route.rst``, ``009_upright_srams.rst``, ``010_trunk_reroute.rst``, ``011_gate_clusters.rst``, ``012_write_back_select.rst``, ``013_write_back_retimed.rst``, ``014_route_without_trunk_rule.rst``, ``015_bridge_handshake_layout.rst``, ``016_trunks_first.rst``, ``017_tree_and_kept_trunks.rst``, ``018_trunk_patches.rst``, ``019_release.rst``, ``020_trunk_retry.rst``, ``021_port_repair.rst``, ``022_route_plan.rst``, ``023_registered_ready.rst``, ``024_eco_passes.rst``, ``025_routed_nets_kept.rst``, ``026_trunk_repair_stage.rst``. ``signoff.csv`` holds the figures of the last recorded ``signoff run`` (run 025), and each recorded run rewrites it.

``make ci`` from a clean clone (empty ``build/``, empty HOME) took 22 minutes with the function checks beside the flow, and repeated the placed figures of run 003 exactly (WNS +0.000 ns at the aged corner, +1.915 ns at ff), because every tool runs with a pinned thread count and seed.

The same on commit 54384d3 (after the floorplan change of run 007) took 26 minutes beside a detailed-routing run and repeated run 007's placed figures exactly.

``make ci FLOW_THREADS=3`` on commit 7129c76 (the R14 RTL and bench), beside run 014's antenna stage, passed in 31 minutes: lock, design, bench, coverage and mutants, the early sign-off on the placed database, the floorplan and scan check and its fault test, the model's self-check and the four-state simulation with its fault test. CI itself runs the flow at 12 threads, so its placed figures are not those of this run.

``make ci`` on commit 550e834 (run 015's records) from a fresh worktree with an empty build folder, at 12 threads beside a 3-thread probe, passed in 28 minutes.

``make ci`` on commit 05b7f45 (the full_pass case and the mutant proofs) from a fresh worktree with an empty build folder and an empty HOME, run at low priority beside run 016's detailed route, passed in 37 minutes.

``make ci`` on commit e293176 (run 017's records) through ``.ci/run``, from a fresh worktree with an empty build folder and an empty HOME at 12 threads, passed in 22 minutes.

``.ci/run`` on commit 39dd25d (the repaired RTL, its bench and run 021's records), from a fresh worktree with an empty build folder and an empty HOME at 12 threads, passed in 16 minutes.

``.ci/run`` on commit 8489b9d (run 022's records), from a fresh worktree with an empty build folder and an empty HOME at 12 threads, passed in 16 minutes.

``.ci/run`` on commit b05de5e (the registered iss_ready, its bench and run 023's records), from a fresh worktree with an empty build folder and an empty HOME at 12 threads, ran to its last step (the mutant proofs' fault variants) in 17 minutes.

``.ci/run`` on ``991a654`` (run 024's records) from a worktree with an empty build folder, run with an empty environment apart from PATH and a new empty HOME, passed in 16 minutes (exit status 0), with nothing else running.

``.ci/run`` on ``0c31d0e`` (run 026's records, make chain as at ``67bbf2b``) in the same way, from an empty build folder with an empty environment apart from PATH and a new empty HOME, passed in 16 minutes beside no other run (make reported no error).
