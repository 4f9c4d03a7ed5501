Input tracker
~~~~~~~~~~~~~

``input_tracker`` is instantiated twice. ``u_ri_tracker`` (``PRIMARY`` = 0) follows ring-in
and owns HIST1, and ``u_ti_tracker`` (``PRIMARY`` = 1) follows tributary-in and owns HIST0.
In both the parity memory is a ``regfile_128x64`` named ``u_hist``. The tracker samples its
bus into S1 in every cycle, runs the column schedule, and keeps the per-slot state in
circulating registers whose head holds the S1 slot group's state in its S1 cycle. Only the
tributary-in tracker builds the alignment fields and drives the HIST2 write. In the
ring-in tracker the ``hist2_*`` outputs are tied to 0.

Schedule
^^^^^^^^

The schedule registers are loaded at the same edge as S1, so ``sched_cyc``, ``s1_valid``,
``s1_col``, ``s1_grp``, ``col_count`` and ``row_col`` describe the byte in S1. Their next
values are computed from registers, and ``bus_col`` only selects between the free-running
value and the restart value. A five-cycle phase counter runs
beside ``sched_cyc`` and gives the valid cycles without a division.

``s1_grp`` counts the valid cycles of the column. In an idle cycle it already holds the next
slot group, and in cycle 159 it holds 0. ``col_count`` is 0 after reset and is incremented
at every column start, whether it comes from ``bus_col`` or from the schedule reaching
cycle 0 without it. One more bit above it (``col_window``) toggles when the count wraps, and
the B3 window begins in the column in which both are 0. ``col_moved`` is high in the S1 cycle
of a column start that ``bus_col`` made in a locked schedule at a cycle other than 159. The row column is set to 1 at a column start when the column that ended
had no SPE mark in a valid cycle and the column before it had one, and otherwise advances
from 89 to 0.

A schedule error is decided one cycle after the byte is in S1 and counted one cycle later,
so ``sched_errors`` follows the event by two cycles. In that cycle the byte is compared with
the schedule as it stood before the byte arrived:

============================================== =================================
Condition on the S1 byte                       Meaning
============================================== =================================
``bus_col`` high, predicted cycle not 0        moved column start
``bus_col`` low, predicted cycle 0             missing column start
``bus_valid`` differs from the schedule        dropped or extra valid cycle
============================================== =================================

The conditions are checked only when the schedule was already locked before the byte, and
one byte counts at most once.

Circulating registers
^^^^^^^^^^^^^^^^^^^^^

Each lane has its own ring of 128 stages on its own ``clock_gate``. The six gates share one
enable, which is the registered shift decision or ``init_active``. Stage 0 is the head.
The head update is written into stage 127 as the ring shifts, and stage 126 completes the
update with the values read from the parity memory:

========= ========================================================= =====================
Stage     Content                                                   Bits per lane
========= ========================================================= =====================
0         head, state of the S1 slot group                          22 (32)
127       entry stage: state after the head update, plus the S1     22 (32) + 15
          byte, its SPE and J1 marks, the B3 flag and the count of
          bits in which the byte differs from ``bip_held``
126       second stage: ``bip_held`` loaded at a J1, ``b3_bad``     22 (32)
          set or cleared from the B3 check and ``b3_count``
1 to 125  plain shift                                               22 (32)
========= ========================================================= =====================

Figures in parentheses are for the tributary-in tracker. The rings hold 16,986 flip-flops
in the ring-in tracker and 24,666 in the tributary-in tracker. The flip-flops of the
library have only an inverted output, so odd stages hold the complement of the state and
each stage is driven directly by the inverted output of the next one. The head and the
second stage hold the true value, and the entry stage holds the complement.

Slot group c with its S1 cycle in cycle n passes the update pipeline as follows:

============ ====================================================================
Cycle        Step
============ ====================================================================
n            head holds c, ``head_ind`` shows it, ``take`` is sampled, the read
             address c is registered
end of n     entry stage loaded, HIST reads word c
n+1          running BIP-8 and ``b3_count`` of c on the memory output, HIST2 write
             request for c
n+2          write registers hold the new running BIP-8 and ``b3_count`` of c
end of n+2   HIST writes word c
next shift   second stage loaded
============ ====================================================================

The read and the write of a word are one column apart, so the memory needs no bypass. A
read is made only for a valid S1 cycle while the ring is in step, so the memory output
holds slot group c until the next shift, also when an idle cycle comes between.

Slot update
^^^^^^^^^^^

The head update acts in each valid S1 cycle while the ring is in step and initialization
is over. For each lane it applies these rules to the S1 byte:

================= ==========================================================================
Field             Update
================= ==========================================================================
pos               0 at a J1 mark, else incremented on an SPE mark and held at 1023
running BIP-8     at a J1 mark the old value goes to ``bip_held`` and the byte starts a new
                  value, on another SPE mark the byte is XORed in
b3_count          in the first column of a B3 window, 1 for an errored check and 0
                  otherwise. In other columns incremented by an errored check, held at 3.
                  A check is errored at the SPE byte with index 87 when the count of
                  differing bits is not 0 and at least ``b3_threshold`` (so 0 acts as 1)
b3_bad            cleared in the first column of a window when ``b3_count`` was 0, set
                  in any other column when the new ``b3_count`` is 2 or more
c2_zero           at the SPE byte with index 174, set when the byte is ``8'h00``
spe_seen          cleared by ``take``, then set by an SPE mark
ff_nomark         cleared by ``take``, then set by ``8'hFF`` without SPE mark in row
                  columns 3 to 89
j1_stamp          ``col_count`` mod 128 at a J1 mark
j1_valid          set at a J1 mark, cleared at a pass where ``col_count - j1_stamp`` mod 128
                  is above 64
just2, just3      in row column 2 the SPE mark, in row column 3 its inverse
================= ==========================================================================

A J1 mark counts as a J1 whether or not the SPE mark is set with it. ``head_ind`` is taken
from the head stage, so it gives the window as it stood before the S1 byte. When ``take``
is high the window is closed before the S1 byte, and the S1 byte is the first byte of the
next window. Note that the first J1 of a slot after initialization loads a ``bip_held`` that
covers only the bytes seen before it, so the first B3 check can be errored. It counts once,
which alone does not declare a degrade.

``b3_count`` is kept in bits ``48+2L+1:48+2L`` of the parity memory word, which the running
BIP-8 leaves free, and the window flag is a single register loaded with the entry stage.
The degrade rule therefore adds 14 flip-flops to each tracker (the window bit, the window
flag and 12 write data bits) and none to the rings.

The HIST2 write request is made in the cycle after the S1 cycle. ``hist2_wdata`` is the
complement held by the entry stage, inverted back, so it already contains the S1 byte's
update. A J1 stamp is therefore in the word that is written for the J1 byte itself.

Step and correction
^^^^^^^^^^^^^^^^^^^

A 7-bit register counts the slot group whose state is in the head. The ring is in step
when this count equals ``s1_grp`` and the schedule is locked. The error is
``s1_grp - head group`` mod 128. An error of 1 to 64 means the ring lags and is corrected
by an extra shift in an idle cycle. An error of 65 to 127 means the ring leads and is
corrected by holding the shift of the valid cycle after an idle cycle, except in a cycle
that starts a column on ``bus_col``. One correction is made per idle cycle, so an error of
64 is removed within two columns. ``in_step`` is registered with the same next-value logic
as the schedule, so it is valid in the S1 cycle it describes.

While the ring is out of step no slot state changes, HIST and HIST2 are neither read nor
written, and ``take`` has no effect. A column start that comes one cycle early (in the
idle cycle 159) leaves the ring in step after the 128 shifts of the column, so it is
counted as a schedule error but needs no correction.

Before the schedule locks, and during initialization, the head count follows ``s1_grp``.
Outside initialization the ring does not shift before the lock, so every slot still has its
initialization values and the first column start finds the ring in step. ``in_step`` is low
until the schedule locks.

Initialization
^^^^^^^^^^^^^^

While ``init_active`` is high the rings shift in every cycle and the entry stage loads
the reset state (``pos`` 1023, all other fields 0). After 128 of the 256 cycles every stage
holds it. S1 bytes in these cycles are not applied. The parity memory is written with
zeros at an address counter that covers the 128 words twice. The second pass makes sure
that a read in the first cycle after initialization, which can meet the last write to the
same word and return the old word, still returns zeros. The tributary-in tracker also
requests a sweep of zeros at the same addresses on the HIST2 write port.

Timing
^^^^^^

Between the bus inputs and a register there is at most the select by ``bus_col`` and two
gates after it. The longest head update is the saturating increment of ``pos`` through the
J1, update and initialization selects, about nine gate levels. The B3 check is split over
two stages, with the XOR and bit count in the head update and the comparison with
``b3_threshold``, the count update and the ``b3_bad`` decision in the second stage. The parity memory output passes one XOR, a 3:1 select
and the initialization gate before the write register, and a 2:1 select before the second
stage. The update enable is a register, and ``init_active`` reaches the entry stage only
through the last gate in front of each bit.
