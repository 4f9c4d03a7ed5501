Sign-off timing of the first routed layout
==========================================

The routed database (``build/route``, before the ECO stage, from commit ce2b04e and the
uncommitted back-end scripts of that time) was judged by ``signoff run --only
slack,electrical,clocks``, with parasitics extracted afresh, both modes and all three corners.

Results
-------

============================ ============ ============ ============
Figure                       SS           TT           FF
============================ ============ ============ ============
setup slack, func            +114.4 ps    +242.2 ps    +281.2 ps
hold slack, func             +11.3 ps     +5.9 ps      +2.0 ps
setup slack, shift           +5,575 ps    +5,699 ps    +5,734 ps
hold slack, shift            -56.7 ps     -37.8 ps     -47.3 ps
clk latency, func            346 ps       273 ps       242 ps
============================ ============ ============ ============

Clock skew was 39 ps, port skew 24 ps and the clock slew 25 ps (typical); the check
``clocks`` passed all 16 items.

Report lines::

    FAIL  electrical   6 of 13 items passed, 328 s
            fail slew/func/SS: 50689 pins over; worst load_slew45637/A 0.2833 ns (at most 0.08), u_ring_out.ro_data[34]$_DFF_P_/SE 0.2823 ns (at most 0.08)
            fail port_buffers: 37 ports meet logic with no buffer or pad between: rp_addr[0], rp_addr[10], rp_addr[11], rp_addr[1], rp_addr[2] and 32 more
    FAIL  slack        45 of 48 items passed, 330 s
            fail hold/shift/SS: -0.056746 ns (at least 0), scan_in[18] to u_ring_out.add1_j1[3]$_DFF_P_/SI; 9 of 17414 endpoints miss, by 0.3879 ns in all
    PASS  clocks       16 of 16 items passed, 947 s

Diagnosis
---------

Functional timing is met at every corner with the long-life derates. The three misses all come
from the scan enable and the ports:

* The slew misses are the SE pins of the scan flip-flops. The functional constraints hold
  ``scan_en`` at 0 by case analysis, so the layout's repair takes the net as constant and never
  buffers it, while sign-off measures its slew. It needs a buffer tree of its own, built and
  repaired against the 80 ps limit at SS.
* The shift-mode hold misses are the first stage of some chains: ``scan_in`` reaches an SI pin
  with almost no delay while the clock arrives 337 ps late. The layout repairs hold only in
  mode func.
* The port buffer misses are register port inputs and outputs wired straight to their
  registers.

The fix is an ECO on the routed database: a scan-enable buffer tree, hold repair in mode shift
and buffers at the listed ports. What follows from it is in the next record.
