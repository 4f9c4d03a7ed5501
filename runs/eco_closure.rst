ECO closure of the routed layout
===============================

The ECO stage now works on the routed database in two sessions. The first reads the functional
constraints, buffers the ports, repairs the scan_en tree and repairs setup and hold. The second
reads the shift-mode constraints and repairs hold there. Both route the touched nets
incrementally, and the finishing stage then wrote the final database, DEF, netlist and GDS. The
final layout was judged by ``signoff run --only slack,electrical,clocks`` (all three corners, both
modes) and compared with the record of the first routed layout.

Cause and fix
-------------

The functional constraints hold ``scan_en`` and ``scan_in`` at 0 by case analysis, so timing gave
their nets no slew and no repair touched them. The scan_en tree from scan stitching drives 24
SE pins from each BUFx4 (R), which reached 283 ps at SS. The first session lifts the case
analysis on these ports, buffers every input and output port (108 inputs, 189 outputs), and runs
the design repair with the port nets included. That inserted 2,069 buffers and resized 937 cells,
nearly all on the scan_en tree. The case analysis is then set again before the timing repairs.

The shift-mode hold misses were the first stage of the chains, where ``scan_in`` reaches an SI pin
with almost no delay. The second session found 31 endpoints missing hold in mode shift at SS and
FF (worst -82.2 ps on its own extraction) and added 329 hold buffers on those inputs.

Results
-------

Sign-off of the routed layout before the ECO against the final layout after it:

=============================== ========================== ==========================
Figure (SS / TT / FF)           routed layout              final layout
=============================== ========================== ==========================
setup slack, func               +114.4 / +242.2 / +281.2   +112.8 / +229.0 / +270.4
hold slack, func                +11.3 / +5.9 / +2.0        +30.4 / +18.5 / +8.3
setup slack, shift              +5,575 / +5,699 / +5,734   +5,550 / +5,697 / +5,734
hold slack, shift               -56.7 / -37.8 / -47.3      +37.4 / +21.4 / +3.9
data pins over 80 ps slew       50,689 / 1,018 / 153       0 / 0 / 0
ports without a buffer          37                         0
clock checks passed             16 of 16                   16 of 16
=============================== ========================== ==========================

Slack is given in ps. Clock skew (40 ps), port skew (25 ps) and clock slew (25 ps, TT) did not
change.

Report lines::

    PASS  electrical   13 of 13 items passed, 1009 s
    PASS  slack        48 of 48 items passed, 1013 s
    PASS  clocks       16 of 16 items passed, 1772 s
    figures: period_ns=0.9645 setup_slack_ns=0.11275 hold_slack_ns=0.003878

    slew/func/SS   0 pins over; worst u_ti_tracker.g_lane[4].g_align.align_stage[101][1]$_DFF_P_/SE 0.07927 ns (at most 0.08)
    hold/shift/FF  0.003878 ns (at least 0), ad_j1[4] to u_ring_out.add1_j1[4]$_DFF_P_/D
    port_buffers   0 ports meet logic with no buffer or pad between

Open items
----------

* The equivalence proof of the final netlist did not pass. It ended inconclusive with 5,829
  registers left without a partner. The routed database before the ECO gave the same diagnosis
  with the same count, so the ECO did not cause it. The cause has not been traced.
* The worst SE pin is at 79.3 ps at SS, which leaves 0.7 ps of the slew limit. Shift hold at FF
  is +3.9 ps.
* The functional hold repair padded endpoints that met hold narrowly with 1,517 buffers, although
  none missed. A hold margin just under 0 would leave them out and was not tried.
* The eco and finishing stages were run with a layout thread count of 4 and the route stage taken
  as built, so a later run with the default count repeats both stages. The clock layer hook was
  absent from the tree during this run, and only the nets touched by the ECO were routed again.
* Routing, antenna and DRC groups of sign-off were not run on the final layout.
