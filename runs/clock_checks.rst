Clock checks on bad inputs
==========================

Each of the project's own clock checks was seen to fail once on a layout that breaks its rule:

* ``scripts/check_clock_layers.tcl`` failed on the routed DEF of the tree's second run, whose
  nets from the taps into the clock gates were routed on M2 to M5 (176 tree nets), and on a copy
  of a routed DEF with one M6 segment of ``clock_h1_west_out`` moved to M3 (``56.3 um below M6
  outside pin access``).
* The same check, rewritten to read the layout database and to measure spacing as well,
  failed on the layout of ``final_2`` with 2,449 tree shapes on M6 and M7 closer than 0.064 um
  to another net, and on a copy of that DEF with a 52 um M6 segment of
  ``clock_h1_west_bar_out`` moved to M3 (run record "Clock tree and grid redesign").
* ``scripts/clock_report.tcl`` failed on the first routed tree (insertion 444.9 ps, skew 91.2 ps,
  285 clock pins over 50 ps at SS), and fails on the flow's tree for its insertion of 396.9 ps.
* ``scripts/slvt_share`` failed on a copy of a routed DEF with every RVT cell renamed to its SLVT
  twin (97.7% SLVT).
* The port-register offset of the clock report failed on the first build of the redesigned
  tree, with ``u_drop_tsi.u_lane1.to_data[0]`` 33.5 ps ahead of the flip-flops' mean at SS.
