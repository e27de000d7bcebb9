Run 019: the release run
========================

Run 019 is the run of release 1.0. It is ``make signoff SIGNOFF_ARGS="--record -j 12"`` on a clean checkout of ``8e21247`` with an empty build folder, at 12 threads, followed in the same checkout by ``make handoff RUN=019``, ``make integration-tables`` and ``make path-excerpts``. The release commit changes only documents and records against ``8e21247``, so it builds the same database. No flow script, constraint or RTL file changed against run 018 (flow of ``eef662c``, RTL of ``1873086``), and run 019 is the first run of the whole flow on one commit from an empty folder since the trunk patches.

Every stage repeated run 018, figure for figure, since every tool runs at a pinned thread count::

    dec_clk_mean_latency_ns ss_100C_1v60_aged 3.537                       (tree stage)
    after repair, on the route that gives the guides: setup 0.037 ns, slew violations 5
    [INFO DRT-0199]   Number of violations = 572.                         (trunk route)
    trunk nets with FIXED wire: 2387, left as they were for their markers: 418
    [INFO DRT-0199]   Number of violations = 54044. ... 23.              (first detailed route)
    3756 trunk nets, 3029 leaf nets, 1269 exceptions                      (after it, read, not judged)
    antenna round 1: nets over the ratio 280 before, 12 after
    antenna round 2: nets over the ratio 12 before, 0 after
    before | ss_100C_1v60_aged setup -0.115 hold 0.444 | ff_n40C_1v95 setup 2.113 hold 0.069
    after | ss_100C_1v60_aged setup -0.035 hold 0.515 | ff_n40C_1v95 setup 2.112 hold 0.094
    after | ss_100C_1v60_aged setup 0.053 hold 0.518 | ff_n40C_1v95 setup 2.112 hold 0.101

Sign-off
--------

From the sign-off command's output::

    PASS  electrical   19 of 19 items passed, 493 s
    PASS  slack        42 of 42 items passed, 500 s
    PASS  routing      6 of 6 items passed, 703 s
    PASS  lvs          11 of 11 items passed, 1223 s
    PASS  drc          3 of 3 items passed, 1992 s
    figures: bench_codeword_cycles=2478 synth_cells=53065 die_area_um2=6.5779e+06 ... cell_area_um2=7.4937e+05
             wire_length_um=4.6706e+06 power_mw=185.99 period_ns=12.82 setup_slack_ns=0.050852 hold_slack_ns=0.09734 ...
    SIGNOFF PASS ldpc_decoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``--record`` wrote ``runs/signoff.csv`` in the checkout, and it came out equal to the committed file, so run 018's line stands for run 019 too.

The own checks then ran on the final database. Every one passes except the trunk report::

    check_floorplan: 8 passed, 0 failed
    scan shift of build/checks/scan_shift/ldpc_decoder.v: 11054 of 11054 scan flip-flops on chains, 0 of 40 chains failed
    dec_clk registers 10998 sram_pins 20 mean_ns 3.470 min_ns 3.210 max_ns 3.757 skew_ns 0.547
    dec_clk insertion offset_ns -0.030 from 3.500 ns, limit 0.175 ns
    check_abstract: 4 passed, 0 failed
    3756 trunk nets, 3031 leaf nets, 938 exceptions
    own checks failed: check-clock-trunks

So ``make signoff`` exits with a failure, and the block is not signed off: the specification's exit criteria ask for a clean trunk report.

Hand-off
--------

``make handoff RUN=019`` copied the views into ``build/handoff/`` in 5 s, since ``make signoff`` had built them for the abstract check. Its manifest reads::

    # run 019
    # commit 8e21247e88687e71de5ce6c55a6bc1e681275071, tree clean
    # database build/flow/final/ldpc_decoder.odb, sha256 751c7e77497149a74df27c0f85c1a6ad2881025c67eb844680a970913b3ecaaf
    10 files in build/handoff/MANIFEST.txt

``make integration-tables`` wrote ``doc/integration_tables.rst`` from that hand-off. Only its first line, which names the run and commit, differs from run 018's. The worst paths written by ``make path-excerpts`` equal ``runs/018_paths.txt`` below its header, and the layout picture drawn by ``flow/layout_image.py`` from the final DEF equals ``runs/layout.png`` byte for byte, so neither file is committed again.

Not done or not checked
-----------------------

- The trunk rule stays a listed miss with 938 exceptions on 226 trunk nets, as in run 018.
- ``signoff run --release`` was not run, since an own check fails.
- ``make own-faults FLOW_THREADS=3`` ran on run 019's final database after the hand-off and ended with ``fault tests passed``: each own check failed on its damaged input.

Double spacing of the trunk wires, after the release
----------------------------------------------------

Sign-off's routing check holds nets with a non-default rule to the LEF's spacing only. ``flow/check_trunk_spacing.py`` (``make check-trunk-spacing``, an own check from the commit after the release) measures the rule's double spacing: every met3 and met4 shape of a trunk net more than 5 um from the net's pins, against every shape of another net, every pin and every obstruction on the same layer, by the Euclidean distance between the boxes. On run 019's final database::

    3756 trunk nets, 11336 segments away from pins, 226146 shapes read, 120 exceptions on 107 nets, 91 of them corner to corner
          met4 at (1795.08, 1276.40) is 0.470 um from net23323

29 places are side by side, at 0.40 to 0.58 um, and 91 corner to corner, at 0.33 to 0.52 um. Every one is against a signal net's wire or via. On run 019's first detailed route it found 168 on 138 nets, and on the trunk route alone 7 between trunk nets, which are among that route's markers. ``make check-trunk-spacing-fault`` adds a net with one minimum-width met3 wire 0.45 um beside a trunk segment, away from pins, and the check fails and names it. The row ``trunk_spacing`` in ``signoff/pending`` holds the figure; no attempt at a fix has been made.
