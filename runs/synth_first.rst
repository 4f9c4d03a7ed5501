First synthesis of the full RTL
===============================

The whole design was synthesized for the first time from the RTL at commit 6f76445, with
``SLOT_GROUPS_PER_WORD`` = 32, by ``make synth``. Synthesis ran at the slow corner (SS, 0.63 V,
100 C) on the long-life Liberty copies (RVT and LVT, SLVT barred), against the functional
constraints with the SS derates, and kept every register by name and polarity. It took 41 s on
four threads. The synthesis log's own lines are kept in ``tools/logs/synth_first.log``.

Size
----

============================== ==========
Figure                         Value
============================== ==========
cells                          66,581
of which macros                18
flip-flops                     48,298
of which with asynchronous     10
reset (synchronizers)
clock gates                    77
standard-cell area             15,836 um2
of which flip-flops            14,086 um2
macro area                     28,780 um2
total area                     44,617 um2
LVT cells                      2,482 (3.7%)
SLVT cells                     0
============================== ==========

Flip-flops by unit:

=================== ===========
Unit                Flip-flops
=================== ===========
``u_ti_tracker``    24,105
``u_ri_tracker``    16,413
``u_selector``      2,801
``u_delay_align``   2,796
``u_drop_tsi``      1,209
``u_ring_out``      492
``u_config``        288
register port side  178
other               16
=================== ===========

The count is 39% above the specification's 48,000 cells, before scan, repair, the clock tree
and taps add to it. The two input trackers hold 40,518 of the flip-flops, in their circulating
registers of 22 bits a slot (32 for the tributary-in copy), which is 84% of all registers and
most of the standard-cell area. The alignment staging, the only part that
``SLOT_GROUPS_PER_WORD`` changes, holds 2,796. A value of 16 cannot bring the count near
48,000, and the RTL builds 32 only. G therefore stays at 32, and the planned size is to be
corrected with these figures.

Timing
------

The synthesis estimate (wires, clock tree and port buffers) meets the 964.5 ps clock with
6 ps to spare. Its latest path runs from ``u_init.init_active`` to
``u_selector.work_now[0]``. With ideal clocks and wire loads by fan-out alone the worst slack
is -85.0 ps (total -2,940 ps), before any repair.

A static timing run (OpenSTA) on the netlist at SS with the grade's derates, ideal clocks and
no wire load gives:

.. code-block:: text

   worst slack max 101.2
   tns max 0.0
   worst slack min -20.6
   u_drop_tsi.stage_close$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R)  906.49  805.24  101.24 (MET)
   u_ri_tracker.raw_valid$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R)   21.98    1.36  -20.62 (VIOLATED)

The hold misses are the input registers behind ports with a minimum input delay of 0, and
4,126 pins exceed the 80 ps transition limit (worst 438 ps) on the high-fanout nets whose
buffers synthesis leaves to placement. Both are repaired in the layout. The early sign-off run
on this netlist passed its sdc, constrained and exceptions checks in both modes at all three
corners, and the equivalence check proved the netlist equal to the RTL in 34 s.

Clock latency at synthesis
--------------------------

The first run on this RTL missed the clock by 1 ps, on the path from the
``u_ring_out.ro_data[35]`` output register to its port. Synthesis charged that output with the
estimated depth of the clock tree (212 ps), while the port budgets count from the registers'
mean clock arrival, where the tree depth cancels. The synthesis script now takes the clocks
as ideal at the registers.

=============================== ============== ==============
Figure                          Before         After
=============================== ============== ==============
estimated slack, latest path    -1 ps          +6 ps
latest path                     ro_data[35]    init_active to
                                output         work_now[0]
ro_data output paths            -0.6 ps        +245 ps
cells                           66,662         66,581
=============================== ============== ==============

Not yet checked: timing with placed wires, the hold repair's cost and the SLVT share after the
clock tree, which come with the first placement.
