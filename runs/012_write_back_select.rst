Run 012: one-hot read select for the write-back
===============================================

Runs 010 and 011 ended with setup misses of -1.036 and -2.042 ns at the aged corner, both on paths that start at the write-back entry count (``wb_entry``). The count was decoded in front of the register file's read mux, and the decoded lines went through three levels of buffers to about 250 loads each. In run 011's ECO report::

    3    0.118    2.130    1.757    8.260 ^ _55537_/Y (sky130_fd_sc_hd__nor2_2)
   16    0.254    0.487    1.002    9.262 ^ place20192/X (sky130_fd_sc_hd__buf_12)
   ...
                                   -2.042   slack (VIOLATED)

About 5 ns of the path lay between the count's register and the mux. The fix (landed in commit ``c066996`` together with the change of run 013) keeps a one-hot copy of the count in a register beside it (``wb_select``), and the register file reads with that. The write-back's cycle behaviour is unchanged, and an assertion in ``ldpc_lanes`` checks that the select always equals the decoded count while the write-back runs. The bench (16 of 16), coverage and mutants pass on it, with the same two survivors as before.

The same run carried the route stage's new repair on global-route parasitics (landed in ``592582e``).

Figures
-------

===============================  ===========  ===========
figure                           run 011      run 012
===============================  ===========  ===========
logic cells after synthesis      51,205       51,402
placed WNS aged (ideal clocks)   +0.020 ns    -0.020 ns
tree WNS aged                    +0.071 ns    +0.097 ns
tree hold ff                     +0.096 ns    +0.090 ns
mean insertion aged (tree)       3.517 ns     3.536 ns
===============================  ===========  ===========

The worst placed path now starts at the write-back's minima-set select (``wb_set``, 3.1 ns through five buffers to the lanes' state muxes) and ends with the OR of the 27 lanes' changed flags into ``wb_changed`` (2.5 ns from the last lane gate to the register). In runs 010 and 011 this endpoint lost about 1.3 ns between the tree and the first extraction, so the run was stopped at the start of its route stage. The next change (in commit ``c066996``) registers each lane's changed flag and ORs the 27 registers after the edge, which keeps the write-back's cycle timing and takes the OR off the path. Run 013 starts from synthesis with it.
