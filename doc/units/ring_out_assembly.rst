Ring-out assembly
~~~~~~~~~~~~~~~~~

``ring_out_assembly`` builds ring-out from the through bytes of ring-in S1, the add bus,
the aligned primary and the active configuration. It holds the last four registers of the
through path and the whole add path, and it contains no macro.

Pipeline
^^^^^^^^

A ring-in byte driven after edge n is in S1 from edge n+1, and the add byte driven in the
same cycle is loaded into the add input register at the same edge. Both then move one stage
per cycle, in every cycle, so ring-out is ring-in delayed by exactly 5 cycles.

===== ====== =================================================================
Stage Edge   Content
===== ====== =================================================================
S1    n+1    ring-in byte (tracker), add input register, ``cfg_head`` of the
             group, whose selection bits the selector updates in this cycle
S2    n+2    through and add bytes, the six slot modes, ``tail_sel_primary``
             and ``tail_primary_ais`` of the group from the selector's ring
S3    n+3    through and add bytes, one source per slot; ``prim_*`` loaded
             by the alignment lanes
S4    n+4    select register
S5    n+5    ``ro_*`` output register
===== ====== =================================================================

S2 and S3 carry the through bytes across the die, with no logic between them. The add bus
gets the same depth (add input register and two more stages), so the add byte of a slot
meets its through byte at S4. ``ro_valid`` and ``ro_col`` are ``ri_s1_valid`` and
``ri_s1_col`` moved through four reset flip-flops, which makes them low until the ring-in
schedule locks.

Source select
^^^^^^^^^^^^^

The two mode bits of each slot are taken from ``cfg_head`` bits ``21L+1:21L`` at the end of
the S1 cycle. The selection bit and the flag come from the tail stage of the selector's ring,
which the selector loads at the same edge with the group's head as updated in the S1 cycle,
so no register of this unit holds them. Between S2 and S3 each slot is given exactly one of
four sources, which S4 then applies as an AND-OR select:

==== ================================================================ ==================
Mode Condition                                                        Source
==== ================================================================ ==================
0    always                                                           through
1    selection secondary, no squelch                                  through
1    selection primary, no squelch                                    aligned primary
1    ``out_squelch``, settle count not 0, or primary selected with    AIS-P
     tributary-in out of step or its AIS-P flag set
2    add aligned, no ``out_squelch``                                  add
2    ``out_squelch`` or add misaligned                                AIS-P
3    always                                                           AIS-P
==== ================================================================ ==================

AIS-P is ``8'hFF`` with both marks low. While ``init_active`` is high every slot is given
mode 0.

``out_squelch``, ``init_active``, the settle count and ``ti_in_step`` are sampled in the
group's S2 cycle. ``out_squelch`` falls in the cycle after ``ri_s1_col`` of the second
column start after initialization, which is the S2 cycle of slot group 0. Group 0 of that
column is therefore the first one that is not squelched.

The settle count is loaded with 10 in the S1 cycle of a moved ring-in column start
(``ri_col_moved``) and counts down at each later ``ri_s1_col`` with ``ri_in_step`` high. It
covers the time in which the ring-in registers are out of step, and one full sweep after
it in which the selector's ring may still hold a selection that a dropped result left
behind.

The add misalignment is not decided at S3. It is applied at S4 from the live
``ad_aligned``, so that a byte whose own add cycle was found misaligned is already
squelched (see below).

Add alignment check
^^^^^^^^^^^^^^^^^^^

In each S1 cycle of a locked schedule the add input register's ``ad_col`` and ``ad_valid``
are compared with ``ri_s1_col`` and ``ri_s1_valid``. A difference in either is a mismatch.
The result is registered (S2 cycle) and acts on the state in the next cycle, so that
``ad_aligned`` and ``ad_errors`` show the effect of an add cycle two cycles after its S1
cycle.

* A mismatch clears ``ad_aligned`` at once.
* A column runs from a ring-in cycle 0 to the next. The first mismatch of a column adds one
  to ``ad_errors``, and further mismatches in the same column add nothing. The counter
  saturates at ``16'hFFFF``.
* ``ad_aligned`` is set again at the end of a full column (cycle 0 to cycle 159 of the
  ring-in schedule) that had no mismatch. The first add cycle that is taken is then cycle 0
  of the next column, unless that cycle itself mismatches.
* After reset add is misaligned. A column counts as clean only if it was watched from its
  cycle 0, so the earliest ``ad_aligned`` is at the end of the first full column after the
  ring-in schedule locks.

A moved ring-in column start ends the column early. That column is never judged clean, and
the add bus, which still has its old column start, mismatches in the new one.

The S4 select for an add slot sees ``ad_aligned`` in the cycle in which the slot's byte is
in S3. That value already includes the mismatch check of the same byte, so every byte
taken from a mismatching add cycle leaves as AIS-P.

Registers
^^^^^^^^^

==================================== ===== ===================================
Register                             Bits  Reset
==================================== ===== ===================================
through S2, S3                       120   none
add input register                   62    none
add stages 2, 3                      120   none
modes (S2)                           12    none
settle count                         4     0
source per slot (S3)                 24    none
select register (S4)                 60    none
output register (S5)                 60    none
valid and column flags (S2 to S5)    8     0
add check and state                  4     0, column error 1
``ad_errors``                        16    0
==================================== ===== ===================================

A synthesis of the unit alone at the SS corner, without a clock or wires, gives 1,108 cells,
490 of them flip-flops, against the plan's 1,500.
