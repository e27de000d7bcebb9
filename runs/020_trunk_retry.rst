Run 020: trunk nets with a marker routed again with met2 (trunk attempt 5)
===========================================================================

Run 020 tries a fifth change for the trunk rule. It is ``make signoff SIGNOFF_ARGS="--record -j 12"`` on a checkout whose flow scripts are those of ``91e91fd`` (the release's flow with ``flow/trunk_retry.tcl``), at 12 threads, in a build folder that held copies of run 019's stages up to the tree stage, whose inputs are unchanged. Every later stage ran again. It ran beside run 019's antenna stage, ECO and sign-off.

Probes on run 019's trunk route
-------------------------------

Every exception of runs 018 and 019 sits on a trunk net that the trunk-only route left with a marker, and those markers lie between the met3 landings of stacked vias at clock cells placed side by side, where two landings can't keep the double spacing. The trunk route allows only met3 and met4, so a landing can't step aside. Three probes at 3 threads started from run 019's trunk route (572 markers on 418 nets), each in a folder of its own, and were judged by the trunk report on their databases. The 951 short trunk nets are not routed at this point and are counted apart.

=============================================  ========  ===========================================
probe                                          markers   trunk report, routed trunk nets
=============================================  ========  ===========================================
run 019 as it is (met3 and met4 only)          572       0 exceptions (418 nets left to the next route)
every trunk routed again with met2 allowed     0         1,627 exceptions on 864 nets
the same, with the wires kept                  0         2,767 exceptions, 352 of them opens
only the 418 marker nets again, with met2      0         419 exceptions on 198 nets
=============================================  ========  ===========================================

With met2 open to every trunk net, the router lays short trunk nets wholly on met2, most of them 4 to 12 um long, beyond the 5 um reach. Started on the routed wires, it left 352 nets open. Routing only the marker nets again, with every other trunk fixed, clears every marker, and 198 of the 418 nets then carry a met2 hop or a met2 via beyond the reach (336 met2 segments and 83 vias). That is the change taken into the flow, as ``flow/trunk_retry.tcl`` between the trunk route and the fixing of the trunk wires, so that every trunk net is fixed before the detailed route of every other net.

Trunk route and first detailed route
------------------------------------

The route stage repeated run 019 up to the trunk route. Then::

    trunk nets with FIXED wire: 2387, left as they were for their markers: 418, fixed before: 0
    trunk nets routed again for their markers: 418
    [INFO DRT-0199]   Number of violations = 814.  10.  0.            (trunk_retry.tcl)
    trunk nets with FIXED wire: 418, left as they were for their markers: 0, fixed before: 2387
    3756 trunk nets, 3029 leaf nets, 1370 exceptions                   (951 short nets not yet routed, 419 on 198 nets)

Every trunk net except the 951 short ones is now fixed before the detailed route of every other net, which ended at 7 markers (run 019: 23), 5 of them met2 shorts. Its trunk report reads ``3756 trunk nets, 3029 leaf nets, 419 exceptions`` on 198 nets (run 019 at the same point: 1,269 on 222). The short nets gained none, and no other trunk net changed. The spacing check (``flow/check_trunk_spacing.py``) on the same database lists 114 places on 104 nets (run 019: 168 on 138).

==========================================  ====================  ====================
figure                                      run 019               run 020
==========================================  ====================  ====================
trunk route markers, nets named             572, 418              572, 418
trunk nets routed again, final markers      none                  418, 0
first detailed route, markers               54,044 to 23          49,315 to 7
trunk report after it                       1,269 on 222 nets     419 on 198 nets
antenna stage setup, aged (TNS)             -0.115 ns (-0.526)    -0.044 ns (-0.077)
nets over the antenna ratio after it        0                     1
antenna stage markers at the end            0                     2
ECO first pass, setup aged                  -0.035 ns             +0.052 ns
ECO second pass, setup aged / hold ff       +0.053 / +0.101 ns    +0.053 / +0.100 ns
ECO second pass, markers at the end         0                     2 (one met2 short)
==========================================  ====================  ====================

Setup is better after the antenna stage, since the detailed route of the signal nets no longer lays trunk hops among them. The ECO's first pass added 154 cells (2 clock gate splits, 63 port buffers, no wire buffers) and its second 15.

The met2 short
--------------

Both ECO passes and the antenna stage's last route ended at 2 markers, one met2 short counted twice::

    violation type: Short
        srcs: net:dec_clk_trunk_9_25_net net:net22489
        bbox = (859.9000, 614.9900) - (860.0400, 615.1300) on Layer met2

``dec_clk_trunk_9_25_net`` is one of the 418 trunk nets routed again with met2, and its fixed met2 hop lies where ``net22489`` reaches its pin. The router keeps a fixed wire as it is, so no pass could mend it. ``make finish`` and the sign-off command ran on that database, and the command's routing check failed on it before the run was stopped::

    FAIL  routing      4 of 6 items passed, 696 s
            fail shorts: 1 shorts: dec_clk_trunk_9_25_net to net22489 on met2 at 859.970 615.060 um

Every check before it passed (electrical, slack 42 of 42, antenna, IR and the rest). The run was stopped there, before DRC and LVS, to make room for the fix.

A probe at 3 threads on the first ECO pass's database removed the wires of the two nets named by the marker and routed them again from their guides: 140, 114, 113, 3 and then 0 markers. ``flow/route_markers.tcl`` (stage ``7_2_markers``, commit ``81710be``) does this after the second ECO pass for every net named by a marker of its last route, a fixed trunk among them, and the finishing stage reads its database.

The first try of the stage (``81710be``) cleared the short (136, 114, 113, 3, 0 markers) but left 11 routed trunk nets open with no marker, which the connectivity count after the stage caught::

    3757 trunk nets, 3031 leaf nets, 11 exceptions
      dec_clk_trunk_9_105_net: open: its 7 pins lie in 3 separate pieces of wire

Every other stage that routes again first removes the routed (not fixed) trunk wires and lets the router lay them whole from their guides, since run 009 showed that a route starting from them can drop a segment without a marker (``flow/reroute.tcl``). The marker stage had left that step out. With it (``63accfb``)::

    wires removed for the markers of the ECO: 2 (dec_clk_trunk_9_25_net, net22489)
    trunk wires removed before the detailed route: 971
    [INFO DRT-0199]   Number of violations = 373.  10.  4.  0.
    3757 trunk nets, 3031 leaf nets, 0 exceptions                   (connectivity count)

Final database
--------------

The trunk report on the final database reads ``3757 trunk nets, 3031 leaf nets, 546 exceptions``, on 214 nets (run 019: 938 on 226): 390 met2 segments, 29 met1 segments and 127 vias beyond the 5 um reach. The 198 nets with exceptions after the first detailed route still have them, and 16 more trunk nets have exceptions now. Each of the 16 had a wire from the trunk route and lost it in a later stage, where a repair changed its pins or the marker stage removed it, and the detailed route of every other net laid it again, some with long met2 runs (``dec_clk_trunk_9_65_net``: 448 um). None of the 951 short nets has an exception. The spacing check lists 122 places on 111 nets, 30 side by side at 0.40 to 0.58 um and 92 corner to corner (run 019: 120 on 107).

Sign-off
--------

``make signoff SIGNOFF_ARGS="--record -j 12"`` then ran from the marker stage on, in the same folder::

    PASS  electrical   19 of 19 items passed, 303 s
    PASS  slack        42 of 42 items passed, 304 s
    PASS  routing      6 of 6 items passed, 679 s
    PASS  lvs          11 of 11 items passed, 977 s
    PASS  drc          3 of 3 items passed, 1581 s
    figures: bench_codeword_cycles=2478 synth_cells=53065 ... cell_area_um2=7.4959e+05 wire_length_um=4.6701e+06
             power_mw=185.98 period_ns=12.82 setup_slack_ns=0.052264 hold_slack_ns=0.098129 ...
    SIGNOFF PASS ldpc_decoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst data slew is 0.816 ns at the aged corner (an SRAM address pin), clock-pin slew at typical 135 ps, static IR drop 0.047% (0.84 mV). ``runs/signoff.csv`` keeps the release run's figures, and this run's file was not committed.

The own checks of that checkout (the list before the spacing check) all pass except the trunk report::

    check_floorplan: 8 passed, 0 failed
    dec_clk registers 10998 sram_pins 20 mean_ns 3.472 min_ns 3.258 max_ns 3.766 skew_ns 0.508
    dec_clk insertion offset_ns -0.028 from 3.500 ns, limit 0.175 ns
    scan shift of build/checks/scan_shift/ldpc_decoder.v: 11054 of 11054 scan flip-flops on chains, 0 of 40 chains failed
    check_abstract: 4 passed, 0 failed
    3757 trunk nets, 3031 leaf nets, 546 exceptions

Skew is 0.508 ns aged, 0.275 ns typical and 0.190 ns fast. ``flow/check_trunk_spacing.py`` ran by hand on the final database, with the result above. The worst paths are in ``runs/020_paths.txt`` (setup +0.053 ns at the aged corner, hold +0.100 ns at ff, on the flow's extraction).

==============================  ==============================  ==============================
figure                          run 019 (release 1.0)           run 020
==============================  ==============================  ==============================
sign-off verdict                PASS, 29 passed                 PASS, 29 passed
setup, aged corner              +0.051 ns                       +0.052 ns
hold                            +0.097 ns                       +0.098 ns
trunk report                    938 on 226 nets                 546 on 214 nets
trunk spacing (own check)       120 on 107 nets                 122 on 111 nets
dec_clk mean and skew, aged     3.470 ns, 0.547 ns              3.472 ns, 0.508 ns
cell area                       749,374 um2                     749,591 um2
power                           186.0 mW                        186.0 mW
==============================  ==============================  ==============================

Not done or not checked
-----------------------

- The trunk report still fails: 546 exceptions on 214 nets, the best figure so far, against 938 on 226 in the release. The retried nets keep met2 hops of 4 to 12 um, mostly just beyond the 5 um reach, and 16 nets laid again by later stages add longer ones. Keeping the retried hops within the reach, and laying a released trunk net again alone rather than with the signal nets, were not tried.
- Run 020 started from copies of run 019's first stages and ran beside run 019, and its marker stage ran twice. It is not a run from an empty build folder, and the release is not made from it.
- ``make own-faults`` was not run on run 020's database.
- Nothing keeps a fixed met2 hop of a retried trunk off a signal net's pin access. The marker stage mends such a short after the ECO, by laying the trunk again with the signal nets.
