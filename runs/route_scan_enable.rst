Scan enable in the tree and routing stages
==========================================

Sign-off of the first routed layout found 50,675 pins over the 80 ps slew limit at SS, nearly all
of them SE pins of the scan flip-flops, and 9 hold misses in mode shift from ``scan_in`` to the
first SI pin of a chain (record ``route_signoff_timing``)::

    fail slew/func/SS: 50675 pins over; worst load_slew45589/A 0.2696 ns (at most 0.08), u_ring_out.ro_data[34]$_DFF_P_/SE 0.269 ns (at most 0.08)
    fail hold/shift/SS: -0.057959 ns (at least 0), scan_in[18] to u_ring_out.add1_j1[3]$_DFF_P_/SI; 9 of 17414 endpoints miss, by 0.3805 ns in all

Both modes hold ``scan_en`` by case analysis, so the repairs of the tree and routing stages saw
no slew on its net and no hold check on the SI pins, which only its value 1 enables. The 2,961
clock gate copies added their SE pins to the same net.

The tree stage and the repairs at global route now lift that case value for ``repair_design``
and for the hold repair, and set it again for the setup repair. The routed database of that flow
was then timed on its extracted wires at SS and FF, with the scan enable free and in mode shift:

========================================= ============== ==============
Figure                                    Before         After
========================================= ============== ==============
slew misses, scan enable free             50,675 [1]     0
hold, func, worst of SS and FF            +2.0 ps [1]    +2.7 ps
hold, scan enable free                    not timed      +2.7 ps
hold, shift                               -57.0 ps [1]   +2.6 ps
setup, func                               +114.4 ps [1]  +76.0 ps
buffers of repair_design, tree stage      621            3,003
hold buffers, tree and routing stages     9,652          9,625
router's violations after detailed route  0              0
========================================= ============== ==============

[1] From sign-off, on the first routed layout. The figures after are the flow's own timing on the
extracted routes, with the SS derates at both corners.

Hold at FF stays within 3 ps of zero, and sign-off has not yet judged this database. The 37
ports without a buffer are left to the ECO stage.
