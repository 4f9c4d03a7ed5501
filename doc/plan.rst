Riesa-DNI specification
=======================

Riesa-DNI is the dual-node ring interconnect (DNI) selector slice of a SONET/OTN ring
interworking chip. One slice serves one 40G ring interface. It receives the ring (ring-in),
the copy of each service that the other ring's interconnect hands over (tributary-in) and the
local add traffic, and it drives the ring onward (ring-out) and the traffic dropped towards
the other ring (tributary-out). Each slot of ring-out is passed through, selected between two
copies of a service, or added. Each slot of tributary-out takes any ring-in slot.

The block is one flat level, ``riesa_dni``, in ASAP7 with a 1.0368 GHz core clock (20 times
the STS-1 rate). Synthesis gives about 68,500 cells, 49,300 of them flip-flops, and the final
layout holds about 112,800 logic cells and 18 SRAM macros (see Size and outline).
The sizing parameter ``SLOT_GROUPS_PER_WORD`` (G) is 32.

Bus format and schedule
-----------------------

The five buses share one format. Lane L (0 to 5) of bus P is ``P_data[8L+7:8L]``.

========== ===== ===========================================================
Signal     Width Meaning
========== ===== ===========================================================
P_data     48    one byte per lane
P_valid    1     the cycle carries bytes
P_col      1     first valid cycle of a column
P_spe      6     the lane's byte belongs to an SPE
P_j1       6     the lane's byte is the J1 byte of its SPE
========== ===== ===========================================================

A column is 160 cycles. Cycle t of a column (0 to 159) is valid when ``t mod 5 != 4``, so a
column has 128 valid cycles. ``P_col`` is high in cycle 0. Slot group c (0 to 127) is carried
in cycle ``cyc(c) = c + c/4`` (integer division), and slot s = 6c + L is in lane L. A column
carries one byte of each of the 768 STS-1 slots.

A frame is 810 columns, 9 rows of 90. The row column of a column is its position in its row
(0 to 89). Row columns 0 to 2 are transport overhead and carry no SPE mark, except that row
column 2 (H3) carries an SPE mark in the row where a slot makes a negative justification.
Row column 3 carries no SPE mark in the row where a slot makes a positive justification. The
POH bytes of a slot are counted from its J1: J1 is SPE byte 0, B3 is SPE byte 87 and C2 is
SPE byte 174.

AIS-P on any bus is a slot whose bytes are all ones (``8'hFF``) with ``P_spe`` and ``P_j1``
low in every column. The trackers detect this form, ring-out and tributary-out send it when
they squelch, and the integration notes require it of the framers on the inputs.

Input schedule
~~~~~~~~~~~~~~

Each input has an internal column schedule, a counter of cycles 0 to 159 that is locked to
``P_col``. Bytes are taken in the cycles that the schedule calls valid, whatever ``P_valid``
says. The schedule is locked from the first ``P_col`` after reset. A ``P_col`` in the first
three ``clk`` cycles after ``rst_n`` is released may or may not lock it. A schedule error is
counted (16-bit saturating counter, one per input) when, in a locked schedule:

* ``P_col`` is high in a cycle other than cycle 0 (a moved column start), or
* ``P_valid`` differs from the schedule (a dropped or extra valid cycle), or
* cycle 0 passes without ``P_col`` (a missing column start).

One event that breaks several of these rules in one cycle counts once. A moved column start
restarts the schedule at cycle 0 in that cycle. A dropped valid cycle does not move the
schedule.

The add bus has no schedule of its own. It is taken in the ring-in schedule's valid cycles.
Add is aligned while ``ad_col`` is high exactly in ring-in's cycle 0. A column in which
``ad_col`` is missing at cycle 0, or high in another cycle, counts one add error and makes
add misaligned. Add is aligned again after one full column in which ``ad_col`` was high only
at cycle 0.

Each input also counts columns: a 10-bit column count (wrapping) and the row column. The
row column advances at every column start and wraps from 89 to 0. It is set by the SPE
marks: at the start of a column, if the previous column carried no SPE mark in any slot and
the column before it carried at least one, the previous column was row column 0, so the new
column is row column 1. If no slot carries SPE marks the row column runs free.

Outputs
-------

Ring-out
~~~~~~~~

Ring-out is ring-in delayed by exactly 5 cycles. ``ro_valid`` and ``ro_col`` are the ring-in
schedule's valid cycles and cycle 0, delayed by 5 cycles; both are low until the ring-in
schedule has locked. Each slot's byte and marks come from the source that the slot's active
configuration names:

==== ========== =============================================================
Mode Name       Ring-out slot
==== ========== =============================================================
0    through    the ring-in byte and marks of the same slot (also called
                continued when the slot is dropped to tributary-out as well)
1    select     the copy that the service selector picks: the ring-in byte and
                marks (secondary), or the aligned primary from tributary-in
2    add        the add byte and marks of the same slot
3    squelch    AIS-P
==== ========== =============================================================

A slot in mode 1 or 2 carries AIS-P instead while initialization runs and until the second
ring-in column start after it ends. A slot in mode 2 carries AIS-P while add is misaligned.
During initialization every slot is treated as mode 0.

A slot in mode 1 whose selection in use is the primary carries AIS-P while its primary
AIS-P flag is set (see Service selector), and while the tributary-in registers are out of
step. A selected primary that is in AIS-P or has lost its pointer therefore leaves in the
AIS-P bus form, not as all-ones bytes with regenerated marks.

A moved ring-in column start puts every mode 1 slot into AIS-P, whatever its selection,
from slot group 0 of the new column until the tenth later ring-in column start at which the
ring-in registers are in step. Slot group 0 of that tenth column is the first that carries
its selected copy again. A further moved start in this time starts the count again. The
selection ring is in step again no later than the ring-in registers, and the ten columns
cover one full sweep after that, so every selection that was decided before or during the
disturbance has entered the ring by then (see Selection ring in the selector's unit design).

The configuration is read three cycles ahead of each slot group, so a ring-in column start
that moves leaves the first three slot groups of the new column with words read for the old
schedule. Those three groups are treated as mode 3 (AIS-P on ring-out) with no drop for that
one pass. The same holds for the column start at which the ring-in schedule first locks when
it comes after initialization has ended, because no words are read ahead while the schedule
is not locked. This holds also when the schedule counter, which runs free until the lock,
reaches cycle 0 in the cycle of that column start. When ring-in first locks up to three cycles
before initialization ends, each of the first three groups that passes after the end is
treated as mode 3.

Tributary-out
~~~~~~~~~~~~~

Tributary-out runs on ring-in's schedule 8 cycles late, one column behind in content.
``to_valid`` and ``to_col`` are ring-in's valid cycles and cycle 0 delayed by 8 cycles, and
both are low until the ring-in schedule has locked. Tributary-out slot s in the column that
starts 8 cycles after ring-in column k+1 started carries the byte, SPE mark and J1 mark that
the TSI page of ring-in column k holds for slot ``drop_src(s)``, when ``drop_en(s)`` is set in
the configuration that is active for ring-in column k+1 and ``drop_src(s)`` is below 768.
Otherwise the slot carries ``8'h00`` with no marks. All tributary-out slots carry AIS-P while
initialization runs and until the second ring-in column start after it ends. Any number of
tributary-out slots may take the same ring-in slot (broadcast).

In steady operation the page holds exactly the bytes and marks of column k, so tributary-out
is ring-in delayed by one column and 8 cycles (168 cycles). After a moved ring-in column
start the tributary-out column follows the ring-in column that reads it, so it is cut or
lengthened with it, and the page holds the bytes of column k only in the words that column k
completed (see Drop TSI).

Input trackers
--------------

There are two trackers, one for ring-in (the secondary copy) and one for tributary-in (the
primary copy). Each registers its bus at the west edge, runs the schedule, and keeps the
state of each slot in circulating registers.

Circulating registers
~~~~~~~~~~~~~~~~~~~~~

A circulating register has 128 stages, one per slot group. The head stage holds the slot
group whose byte is in the tracker's first register stage. Each register advances exactly 128
times per column, in the schedule's valid cycles. A moved column start leaves the register
rotated against the new schedule. The tracker then counts the rotation error and corrects it
with one extra or one held shift per idle cycle. While the error is not zero the register is
out of step: per-slot updates are frozen and the affected ring-out slots are squelched (see
Ring-out).

The out-of-step time follows from g, the number of slot groups that the old schedule had
passed in the column that the moved start ends (0 to 127). Cycles are counted from the moved
start (cycle 0, which is out of step unless g is 0) through the column starts that follow:

* g = 1 to 63: the register leads and holds its shift in the valid cycles 5, 10 and so on
  up to 5g. It makes no held shift in a cycle that starts a column (cycles 160 and 320), so
  it is in step from cycle 5g + 1 for g up to 31, from 5g + 6 for g = 32 to 62, and from
  cycle 326 for g = 63.
* g = 64 to 127: the register lags and makes an extra shift in the idle cycles 4, 9 and so
  on up to 5(128 - g) - 1. It is in step from cycle 5(128 - g).
* g = 0 (a start one cycle early, in the idle cycle 159) leaves it in step.

A pass before that cycle updates nothing, so a slot group whose pass falls in a row column 2
or 3 while the register is out of step keeps its old just2 or just3 until that row column
comes again, and the regenerated marks of the aligned primary follow the kept flags.

Per-slot state of both trackers, 22 bits:

============== ===== ================================================================
Field          Bits  Meaning
============== ===== ================================================================
pos            10    SPE byte index since the last J1 (0 at J1), saturating at 1023;
                     1023 also means that no J1 has been seen
bip_held       8     BIP-8 of the previous SPE, held from J1 until the B3 byte
c2_zero        1     the last C2 byte was 00 (UNEQ-P)
b3_bad         1     B3 degrade declared (see B3 degrade)
spe_seen       1     a byte with an SPE mark was seen since the last sweep take
ff_nomark      1     a byte 8'hFF without SPE mark was seen in row column 3 to 89
                     since the last sweep take
============== ===== ================================================================

The running BIP-8 of each slot is in the tracker's parity memory (HIST1 for ring-in, HIST0
for tributary-in). It is the XOR of all SPE-marked bytes from the slot's J1 up to the byte
before its next J1. At a J1 the running value moves to bip_held and restarts with the J1
byte. At the B3 byte (pos = 87) the B3 check is made (see B3 degrade). At the C2 byte
(pos = 174) c2_zero is updated.

A pass of a slot group updates its slots' state in a valid cycle of the schedule while the
circulating registers are in step and initialization is over. No other pass changes any
field of this section.

B3 degrade
~~~~~~~~~~

A B3 check is errored when the B3 byte differs from bip_held in at least B3_THRESHOLD bits
(a threshold of 0 acts as 1). Degrade is a rate of errored checks over a window of 2048
columns of the input's own schedule, about 2.5 frames or 316 us. A window begins with each
column whose 11-bit column count is a multiple of 2048. The 11-bit count is the 10-bit
column count with one more bit above it, so it is 0 after reset and advances at the same
column starts.

Each slot has a 2-bit count of errored checks (b3_count), which is kept in spare bits of the
parity memory word beside the running BIP-8. In every pass that updates the slot:

#. In the first column of a window, the window before it is closed. b3_bad is cleared if
   b3_count is 0, and b3_count restarts at 1 if this pass makes an errored check and at 0
   otherwise.
#. In any other column, an errored check adds one to b3_count (saturating at 3), and b3_bad
   is set when b3_count reaches 2.

Degrade is therefore declared at the second errored check within one window and cleared at
the end of the first window without an errored check. A window with exactly one errored
check leaves b3_bad as it was, and a single errored frame never declares a degrade. When the
slot's pass in the first column of a window does not update it (the registers are out of
step), that window is not closed for the slot and its count runs on into the next window.
Initialization clears b3_count and b3_bad. The selector then applies persistency, hold-off and
wait-to-restore to the declared degrade as to the other indications.

The tributary-in tracker keeps 10 more bits per slot for the delay alignment:

============== ===== ================================================================
Field          Bits  Meaning
============== ===== ================================================================
j1_stamp       7     tributary-in column count (mod 128) of the slot's last J1
j1_valid       1     set at J1, cleared once the J1 is more than 64 columns old
just2          1     the slot's last row column 2 carried an SPE mark
just3          1     the slot's last row column 3 carried no SPE mark
============== ===== ================================================================

These bits are written as whole words into HIST2, one word per slot group in each valid
cycle of the tributary-in schedule, so that the ring-in side reads them at its own timing.

Window indications
~~~~~~~~~~~~~~~~~~

The service selector takes each slot group's indications once every 8 columns (a sweep).
Taking them clears spe_seen and ff_nomark. At a take, a slot's copy is:

* AIS-P if ff_nomark is set and spe_seen is clear,
* LOP (no pointer) if both are clear,
* UNEQ-P if c2_zero is set,
* degraded if b3_bad is set.

Any of these is a defect indication of that copy.

Delay alignment
---------------

The primary reaches this node before the secondary, which travels round the ring. Delay
alignment holds the primary back so that both copies of a slot are in step.

Buffer
~~~~~~

Each lane has one 256x256 buffer (ALN). It holds 64 tributary-in columns of 4 words; word
w of column x holds the lane's bytes of slot groups 32w to 32w+31 at address
``4 * (x mod 64) + w``, byte g of the word at bits ``8g+7:8g``. The words are assembled in a
staging register and written in the ALN cycles that reads leave free. The ring-in side
reads one word per slot group and lane, and selects the slot's byte. A tributary-in column
that a moved start cuts short writes only the words that it completed, and an aligned primary
read from its other words is undefined, bytes and marks.

Offset measurement
~~~~~~~~~~~~~~~~~~

When the secondary's J1 of slot s arrives on ring-in, the primary's J1 stamp of that slot is
read from HIST2. If j1_valid is set, the measured offset in tributary-in columns is
``d_meas = (ti_col - j1_stamp) mod 128``, where ti_col is the tributary-in column count in
the cycle in which the ring-in J1 is in the tracker's first stage. The true offset in cycles is
``D = 160 * d_meas + ti_cyc - cyc(c)``, where ti_cyc is the tributary-in schedule's cycle at
the same moment. The slot is in range when ``64 <= D <= 10200``. A J1 with j1_valid clear gives no measurement and makes the state not aligned (see
Alignment state).

Alignment state
~~~~~~~~~~~~~~~

HIST3 holds for each slot the offset d in use (7 bits) and a state (3 bits):

===== ============= ========================================================================
Code  State         Meaning
===== ============= ========================================================================
0     unmeasured    no measurement since reset; the primary is read at d = 2
1     aligned       d equals the last measurement, which was in range
2     not aligned   the last J1 gave no usable measurement (out of range, or no valid primary
                    J1 stamp); d is kept, or set to 2 when the primary is not selected
3     step up       the last measurement is larger than d
4     step down     the last measurement is smaller than d
5     stepped       d has made its one step; the next measurement decides
===== ============= ========================================================================

Each ring-in J1 of the slot, while the tributary-in registers are in step, is a measurement.
While the ring-in registers are out of step, J1s are still measured, and a measurement may
take the primary as selected or not. A ring-in J1 in the first six cycles (slot groups 0 to 4)
of a column begun by a moved ring-in start may or may not be measured.
An in-range measurement sets d to d_meas at once (state aligned) when the primary is not the
slot's selected copy. When the primary is selected and d_meas differs from d, the state
becomes step up or step down, and d moves by one column, so that no payload byte is lost or
repeated. A step down (d - 1) is applied to the first read whose skipped column is the
primary's row column 0 or 1. A step up (d + 1) is applied to the first read whose repeated
column is the primary's row column 0 or 1. After the step the state is stepped, and no
further step is made until the next measurement, which decides the next step. A measurement
that is out of range, or a J1 whose primary stamp has j1_valid clear, makes the state not
aligned; d is kept while the primary is selected, so that a selected primary is never cut,
and is set to 2 otherwise. Reset and initialization set every slot to unmeasured with d = 2.

The selector's ``head_aligned`` for a slot is set in a pass when the state is aligned and, if
the pass carries the slot's ring-in J1, that J1's measurement equals d and is in range. A
switch at the common J1 therefore never joins two copies whose J1s differ.

Reading and marks
~~~~~~~~~~~~~~~~~

For ring-in slot group c, each lane reads column ``x = ti_col - d`` (ti_col as seen at the
ring-in slot group's first-stage cycle), word c/32, byte c mod 32. The aligned primary is
that byte, delayed so that it meets the ring-in byte of the same slot at the ring-out select
register. Its marks are regenerated from the primary's frame: the row column of x is
``(ti_row_col - d) mod 90`` (with ti_row_col taken like ti_col). The SPE mark is set in row
columns 3 to 89, except in row column 3 when just3 is set, and in row column 2 when just2
is set. The J1 mark is set when ``x mod 128 = j1_stamp`` and j1_valid is set. For a healthy
primary these are exactly the primary's own marks, delayed by D. A primary slot in AIS-P or
LOP gets regenerated marks that do not match its input, so ring-out replaces a selected
primary in that state with AIS-P (see Primary AIS-P flag).

With no in-range measurement the slot is read at d = 2, which is always in the buffer, so
the primary stays eligible for selection while the secondary is down.

Service selector
----------------

The selector picks, for each slot in mode 1, the primary (aligned, from tributary-in) or the
secondary (ring-in). The primary is preferred, and the selection is revertive.

State
~~~~~

SEL holds 21 bits per slot, three slots per word (slot s at word s/3, bits 21*(s mod 3)
upwards):

========= ===== =================================================================
Field     Bits  Meaning
========= ===== =================================================================
sel       0     selected copy: 1 primary, 0 secondary
pdef      1     primary defect declared
sdef      2     secondary defect declared
pcnt      5:3   primary persistency count
scnt      8:6   secondary persistency count
holdoff   12:9  hold-off count, in sweeps
wtr       18:13 wait-to-restore count, in ticks
pending   19    a switch waits for the common J1
forced    20    sel_cmd forced the last evaluation; reads 0 in SEL_STATE
========= ===== =================================================================

Sweep
~~~~~

Slot group c is evaluated in ring-in column n when ``n mod 8 = c / 16``, with the window
indications taken from both trackers. The primary copy is failed when its window has a
defect indication, or when the ti tracker is out of step. The secondary copy is failed when
its window has a defect indication, or when the ring-in tracker is out of step.

* A copy's persistency count rises by one in each sweep with a defect indication and
  clears in a sweep without one. The defect is declared when the count reaches PERSIST
  (register, 1 to 7) and cleared in the first sweep without an indication.
* When the selected copy's defect is declared and the other copy has none, the hold-off
  count starts. After HOLDOFF further sweeps (register, 0 to 15) with the defect still
  declared, the selection switches at once.
* When the primary is not selected, has no defect and the secondary is selected, the
  wait-to-restore count runs, one step per tick (a tick is TICK sweeps, register 1 to 255).
  After WTR ticks (register, 0 to 63) without a primary defect the selection returns to the
  primary. A primary defect during wait-to-restore clears the count.
* A return to the primary, and a forced switch while both copies are healthy, wait for the
  common J1: the switch takes effect at the next ring-in J1 of the slot while the slot's
  alignment state is aligned (pending is set meanwhile). A switch away from a failed copy
  takes effect at once.
* The slot's configuration field sel_cmd forces the selection: 1 forces the secondary and 2
  the primary, as switches that wait for the common J1; 0 lets the rules above act.

A slot group whose configuration word was replaced in its sweep pass (mode 3 for ring-out, see
Ring-out) is evaluated like any other, with the command that its slots had at their last
evaluation: a slot that was forced stays forced to its selected copy, and any other slot
follows the rules. The forced field and sel keep that command. A sel_cmd written since the
last evaluation then takes effect one sweep later.

A selection takes effect for ring-out from the slot group's next pass of the ring-in head,
which is its pass in the ring-in column after its sweep column. Selection bits circulate at
ring-in timing, three bits per slot (the selection in use, the selection to apply at the
common J1, and the primary AIS-P flag). Ring-out uses them as the slot group's pass updates
them, so a selection and a flag take effect in the pass in which they enter, and a switch at
the common J1 carries the new copy from its J1 byte on. Reset and initialization select the
secondary and clear the flag.

Primary AIS-P flag
~~~~~~~~~~~~~~~~~~

Each evaluation also decides the primary AIS-P flag of its slots. The flag is set when the
primary's window for the sweep was recorded while the tributary-in registers were in step
and has an AIS-P or LOP indication (spe_seen clear). It is cleared otherwise, also when no
primary window was recorded for the sweep. It enters the selection ring with the
evaluation's result, whatever the selection and without waiting for a J1, and holds until
the group's next result enters. Ring-out sends AIS-P in a mode 1 slot while the flag is set
and the selection in use is the primary.

A selected primary that goes into AIS-P therefore leaves ring-out as AIS-P from the group's
pass in the column after the first sweep that takes the indication, until the selection
leaves the primary, or until the group's pass in the column after the first sweep whose
window holds an SPE-marked byte again.

Ring-out assembly
-----------------

The through path has five registers: the tracker's input register (west edge), two
pipeline registers across the die, the select register and the output register (east edge).
The add bus has its own input register and pipeline of equal length. The aligned primary
comes from the alignment lanes, issued early. The configuration word is read ahead of the
slot group, and the selection bits are taken from the selector's ring one stage after the
group's pass has updated them, so that both meet the through byte at the select register.

Drop TSI
--------

Each ring-in column is written into one page of the six TSI memories (64x256, one per
tributary-out lane, with equal contents). The page toggles at every ring-in column start, so
consecutive columns use opposite pages, and page k mod 2 holds column k while the column
count runs without a moved start. A page holds 768 entries of 10 bits (byte, SPE mark, J1
mark in bits 9:2, 1 and 0), 25 entries per word, 31 words per page (the last word holds 18).
Page p, word w is at address ``32p + w``. Entry e of a word is at bits ``10e+9:10e``.
Tributary-out lane L reads, for tributary-out slot s = 6c+L, the entry of ring-in slot
drop_src(s) in the page of column k in the S1 cycle of slot group c in column k+1.

A word is complete when its last slot group has been taken in the column, that is the group
that fills entry 24, or slot group 127 in cycle 158 for word 30. Every complete word is
written to the page before the first read of the next column that can reach it. A column
that a moved column start cuts short writes only the words that it completed, and the other
words of its page keep the entries last written there. Writes use the cycles in which no lane
reads: the 32 idle cycles of each column and the valid cycles of slot groups in which no
slot of the group has its drop enabled (such as the first three groups after a moved start).

The offset of 8 cycles follows from the write latency and read lead of this pipeline. The
last word of column k must be written before the first read of that page, and the first word
of column k+2 must not be written before the last read of column k. Both edges are exercised
by dropping ring-in slot 767 to tributary-out slot 0 and slot 0 to slot 767.

Register port and tables
------------------------

The register port is a four-phase request/acknowledge handshake on ``rp_clk``, described in
the interface document. The core executes each request in its own clock, against the
global registers, the slot configuration (CFG), the selector state (SEL) or the alignment
state (HIST3). Table accesses use the cycles that traffic leaves free, and take a traffic read's cycle
after waiting eight cycles, which only column starts less than four cycles apart can cause.

CFG holds two pages of 128 words, page p word c at address ``128p + c``, with slot
s = 6c + L in bits ``21L+20:21L``. One page is active (read by traffic) and the other is the
shadow (written by the register port). While the ring-in schedule is locked, a page swap takes
effect at a ring-in column start, in its place or moved. While it is not locked, no traffic
reads CFG and the swap takes effect at once.
After a swap the new active page is copied into the new shadow page in idle cycles, so that
both pages are equal again before the next change.

Memories
--------

============ ================== ===== =============================================== ===========================
Role         Macro              Count Organisation                                    Accesses per column
============ ================== ===== =============================================== ===========================
ALN          fakeram7_256x256   6     64 columns x 4 words, 32 bytes a word           128 reads + 4 writes
TSI          fakeram7_64x256    6     2 pages x 31 words, 25 entries of 10 bits       128 reads + 31 writes
CFG          fakeram_256x128    1     2 pages x 128 words, 6 slots x 21 bits          128 reads + port and copy
SEL          fakeram_256x64     1     256 words, 3 slots x 21 bits                    up to 64 + port
HIST0        fakeregfile_128x64 1     tributary-in running BIP-8 and b3_count, 6 x 10 128 reads + 128 writes
HIST1        fakeregfile_128x64 1     ring-in running BIP-8 and b3_count, 6 x 10      128 reads + 128 writes
HIST2        fakeregfile_128x64 1     primary J1 stamp, valid, just2, just3, 6 x 10   128 writes (ti), 128 reads (ri)
HIST3        fakeregfile_128x64 1     offset d and state, 6 x 10 bits                 128 reads + up to 128 writes
============ ================== ===== =============================================== ===========================

HIST macros have one read and one write port with a bit write mask. All macro clock pins
are on ``clk``.

Reset and initialization
------------------------

``rst_n`` resets the core (``clk``) domain and ``rp_rst_n`` the register port (``rp_clk``)
domain. Both are asserted asynchronously and released through a two-stage reset
synchronizer in their own domain.

After the core reset is released, initialization runs for 256 cycles. It opens every
circulating register's clock gate and loads reset values at the head, sweeps SEL, CFG (all
slots through, no drop, sel_cmd 0, page 0 active) and the HIST memories with reset values,
and sets every alignment to unmeasured. The status bit init_done is set when it ends.
Ring-out and tributary-out squelch as stated under Outputs until the second ring-in column
start after it ends.

The register port domain's reset clears the port's registers and drops ``rp_ack``. The
core also sees it, through a synchronizer, and abandons a request that was not yet executed.

The core's reset returns the core side of the handshake to idle. It is also seen on
``rp_clk`` through a reset synchronizer of its own, whose output clears ``rp_ack``
asynchronously, so that ``rp_ack`` stays low for as long as ``rst_n`` is asserted and cannot
carry a result that the reset has cleared. A request that is still high after initialization
is executed from the start, whether or not the core had executed it before the reset. No
request is acknowledged while either domain is in reset or before initialization has ended,
and a request made meanwhile waits.

The register port does not wait for ring-in. It serves requests as soon as initialization
ends, even when ring-in never locks or is lost later, while the outputs keep their squelch
until the second ring-in column start after initialization. The interface document gives the
outcome of each case and the time to the acknowledge.

Minimum reset lengths:

============= =================== ==========================================================
Reset         Minimum             Reason
============= =================== ==========================================================
rst_n         4 clk cycles        two synchronizer stages and the core's first registered
                                  stage; the register port side is cleared asynchronously
rp_rst_n      3 rp_clk cycles     two synchronizer stages; the core sees it within 3 clk cycles
============= =================== ==========================================================

Floorplan
---------

The die has a fixed outline of 439.56 x 219.78 um (96,606 um2), a 2:1 rectangle with the long
side east-west, and the core lies 2.16 um inside its edge. The outline was frozen at RTL
freeze, and the specification's limits hold the die area to at most 96,700 um2. Utilization is
the standard-cell and macro area over the core area, with the scan flip-flops swapped in. It
follows the netlist and is reported by the floorplan check, but it is no longer a target.

================ ==================================================================
Zone (west-east) Content
================ ==================================================================
west band        both input trackers and their input registers (most of the flip-flops)
alignment        the six ALN buffers in two rows of three, pins facing west into
                 channels that hold each lane's staging and byte select; a channel at
                 mid height for the through, add and aligned-primary pipelines
centre           HIST0 to HIST3 in a column, SEL and CFG beside the selector and the
                 register port
east             the six TSI memories in two columns of three, the ring-out and
                 tributary-out output registers in strips by their pins
================ ==================================================================

Pins: ``ri_*``, ``ti_*`` and ``ad_*`` on the west edge (north, middle and south third),
``ro_*`` on the east edge's north half and ``to_*`` on its south half, ``rp_*`` and
``rp_clk`` on the north edge above the register port, ``clk`` at the northeast corner, and the
scan pins on the south edge. Signal pins are on M4 and M5. Macros keep a 2.16 um halo.

Size and outline
~~~~~~~~~~~~~~~~

Most of the flip-flops hold per-slot state in the trackers' circulating registers. Each input
tracker keeps 22 bits for each of the 768 slots, and the tributary-in tracker 10 more for the
alignment, so these registers hold about 768 x 54 = 41,500 bits. With the staging registers,
pipelines and control of the other units, synthesis of the frozen RTL (commit 4502462) gives
66,836 cells, 48,372 of them flip-flops. The planned size is therefore about 67,000 cells.
The limits set a ceiling of 96,000 cells as placed. The final layout of commit b5130ff holds
112,492 logic cells (``make cell-count``), over that ceiling: about 70,900 are the synthesized
logic with its scan flip-flops and the clock tree's gate copies, and the layout adds about
24,400 buffers of setup and slew repair, 13,200 hold buffers, 2,300 scan enable buffers and
1,400 clock tree cells.
G = 16 would change only the alignment staging,
which holds about 2,800 flip-flops, and would need twelve 256x128 buffers in place of six
256x256, so G stays 32.

The floorplan of run ``final_2`` holds 19,406 um2 of standard cells, scan flip-flops included,
and 29,325 um2 of macros. At 52% utilization they need a core of 93,713 um2. The smallest 2:1
die on the 0.27 um row grid whose core holds that area is 439.56 x 219.78 um, with a core of
435.24 x 215.46 um (93,777 um2), which is the frozen outline. Its utilization is 51.96%.

Scan chains
~~~~~~~~~~~

Every flip-flop except 13 is swapped for a scan flip-flop after the floorplan. The 13 are the
12 of the four reset synchronizers and the two crossing synchronizers, and ``rp_ack``, whose
clear is asynchronous. The swap gives 49,312 scan flip-flops in the netlist of the RTL's
last change (commit 277e002). They are stitched by location after global placement into 32
chains, one for each pair of scan ports. The 67 scan flip-flops of ``rp_clk`` form a chain of
their own (chain 31), so no chain mixes clocks. A chain may hold at most 1,662 flip-flops, 10%
more than the mean of the 48,362 scan flip-flops that the netlist had when the limit was set
(48,362 / 32 = 1,511). The limit is kept, 8% over the present mean of 1,541. The final
placement has chains of up to 1,589.

Each chain is timed in mode ``shift``, from its ``scan_in`` port through every SI pin to its
``scan_out`` port. Mode ``func`` holds the chain inputs at 0 and bounds the chain outputs by one
``clk`` period, because these ports have no budget there. The first stage of a chain is
therefore timed in mode ``shift`` alone.

Mode ``shift`` leaves ``scan_en`` free. The clock gate (``ICGx4``) has a Liberty arc from CLK
to GCLK under the condition ``ENA + !ENA * SE`` that carries the falling edge only, and the
timer drops the unconditional arc once that condition is constant at 1. With ``scan_en`` held
at 1, no flip-flop behind a gate had a rising clock edge, and most SI pins went untimed in mode
``shift`` (run record "Scan shift constraints"). With ``scan_en`` free, the D pins are timed at
10 ns as well, and ``scan_en`` itself is timed against ``clk`` with the 4,000 ps input budget
of the other core inputs. Into the flip-flops of chain 31 it crosses to ``rp_clk``, and that
path is bounded by one period like the other crossings, with no hold check.

Clock tree
----------

``clk`` enters at the northeast corner. A root buffer at the port drives a trunk south along
the east band and west along the mid-height channel to the die centre, and a three-level
H-tree below it reaches the taps. Ten cells stand between the port and a flip-flop:

========= ========== ===== ================================= ====================================
Level     Cell       Count Place                             Drives
========= ========== ===== ================================= ====================================
root      BUFx12f    1     at the port                       T1, 107 um south on M7
T1        BUFx12f    1     below the root at mid height      T2, 104 um west on M6
T2        BUFx12f    1     halfway from T1 to the centre     T3, 100 um west on M6
T3        BUFx16f    1     centre (220, 110)                 the bar buffers, 55 um each way on M6
bar       BUFx16f    5-6   (165, 110) and (275, 110)         up to 3 arm buffers, 55 um on M6
arm       BUFx12f    ~16   (110, 110) and (330, 110)         up to 4 h2 buffers at one quadrant
                                                             centre, 55 um on M7
h2        BUFx16f    ~58   quadrant centres                  up to 2 h3 buffers, about 84 um
h3        BUFx16f    ~105  a third of the way from its       up to 4 taps, and the macro buffers
                           sub-quadrant centre to its taps   nearest to it
tap       BUFx16f    ~400  amid its leaves                   up to 12 leaf drivers within 30 um
leaf      ICGx4 or   3,703 amid its flip-flops               up to 16 flip-flops within 16 um
          BUFx6f                                             (port registers: a BUFx6f ahead)
========= ========== ===== ================================= ====================================

All tree cells are SLVT. Each node's place is moved off the macros' halos to the nearest free
point (``flow/clock_sites.tcl``), which puts the east arm buffers and the south-east quadrant
centre at x = 321 by the TSI row ends. The west half holds about two thirds of the taps, so it
takes three of the bar buffers. The h2 and h3 buffers are BUFx16f: at SS it has the input
capacitance of BUFx12f (2.34 fF) and a faster output transition (23.0 against 26.0 ps at 23
fF), so it holds the slew at the far end of the 84 um h2 nets and of h3 nets that reach round
a macro without loading the stage above.

A third-level buffer stands a third of the way from its sub-quadrant centre to its taps. Where
that place falls on a macro, it stands at its taps' centroid instead, because the nearest free
point can be the macro's far edge (an h3 net round ALN lane 0 reached 71 um of span that way).

Macro clock pins hang on branches of their own: one BUFx24 for each macro, beside its clock
pin and at least 3 um from the macro's halo, driven by the nearest h3 net. Each macro clock
pin loads 25 fF, so the BUFx24 must stand by the pin. The branch skips the tap and leaf
stages, and the macros are clocked about 26 ps ahead of the flip-flops' mean. The planned 50
ps needs the branch to leave the h2 nets, and a BUFx24 halfway between a quadrant centre and
its macro left 86 ps of slew at the ring-in HIST pins, while a buffer beside the pin would add
50 to 160 um to an h2 net that already carries two 84 um arms.

Registers on port paths (the ends of paths from the data inputs and the starts of paths to the
data outputs) must be clocked within 25 ps of the flip-flops' mean arrival. Most are ungated,
and they sit in strips by their pins, so their leaf buffers drive one or two flip-flops and
take about 17 ps, against 32 ps for a gate copy with sixteen. The tree stage finds them from
the port paths, clusters the ungated ones apart from the other flip-flops, and puts a BUFx6f
in front of each of their leaf buffers.

``rp_clk`` has a root (BUFx12f) at its port, a BUFx12f at the centroid of its leaves, and at
most five leaf buffers (BUFx6f, 16 flip-flops each). The leaves lie up to 90 um from the port,
and one net from the root reached 51.5 ps at the farthest. Every net from a port to the leaf
drivers' inputs, the port nets included, is routed on M6 and M7 under the clock rule. The tree
stage and the layer check both find these nets by walking the tree from the ports, not by
name. Only the leaf nets use M2 to M5.

Wire model
~~~~~~~~~~

The clock report and the sign-off command both extract with the ASAP7 platform's OpenRCX
rules (``rcx_patterns.rules``), which hold a single width (0.032 um) for every layer. The
extracted resistance and capacitance of a wire therefore do not depend on its drawn width.
A 100 um M6 wire extracted alone gives 1,188 ohm and 9.5 fF at 0.032 um and 1,190 ohm and
9.5 fF at 0.16 um. Between two neighbours it gives 15.9 fF at 0.064 um spacing and 26.7 fF at
0.032 um. The first trunk net of ``final_2`` (106 um of 0.16 um M7) reads 1,329 ohm, the
rules' 12.51 ohm per um. A wider wire gains nothing in any measured figure, so the budget uses
what the tree nets of ``final_2`` extract to: 13.9 ohm per um with their vias, and 0.112 to
0.148 fF per um (0.13 fF per um is used). A 0.16 um wire would have about a fifth of that
resistance in silicon, which is margin that sign-off does not see.

Budget
~~~~~~

The stage delays are from a placed model of the latest path: the tree cells at their
planned places, each with its full set of loads, and the wires estimated from the
placement at 13.9 ohm and 0.13 fF per um. It is timed with the SS Liberty of the long-life
grade (``build/kit/lib``), the SS late derates (1.113 on cells, 1.05 on nets) and the port's
driving cell. The port to root delay is the measured one. With the cells and loads of
``final_2`` the same model gives 390.4 ps on a BUFx12f trunk, and the two BUFx24 trunk
stages that ``final_2`` measured are 7.5 ps slower each, which brings it to 405.4 ps against
the 405.2 ps measured. Stage by stage it is within 1 ps of ``final_2`` on the trunk and the
bar, and 1.5 ps (tap) and 2.7 ps (leaf) slower at the leaf end, so the leaf end of the budget
is slightly pessimistic. A stage is the cell and the wire that it drives, and the slew is at
its loads.

====================== ================== ====== ====== ====== =========== ====================
Stage                  Wire               Loads  Delay  Slew   Delay at    ``final_2``
                                                 (ps)   (ps)   0.115 fF/um (ps)
====================== ================== ====== ====== ====== =========== ====================
port to root           12 um              1      14.4   33.1   14.4        14.4
root BUFx12f           107 um M7          1      35.6   40.8   34.1        36.2
T1 BUFx12f             104 um M6          1      36.1   39.5   34.3        43.1 (BUFx24)
T2 BUFx12f             100 um M6          1      35.2   37.5   33.4        43.7 (BUFx24)
T3 BUFx16f             2 x 55 um M6       5      38.0   35.0   36.6        39.5 (BUFx24, 2)
bar BUFx16f            55 um M6           3      33.3   28.3   32.5        45.7 (BUFx24, 9)
arm BUFx12f            55 um M7           4      31.9   35.6   31.1        36.8
h2 BUFx12f             84 um M6 and M7    2      35.9   42.5   34.4        38.9
h3 BUFx12f             taps' span         4      30.5   25.9   29.8        32.6
tap BUFx16f            30 um span         12     35.4   34.8   34.9        39.8 (16 in 40 um)
leaf ICGx4             16 um span         16     34.9   33.2   34.3        34.4
total                                            361.3         349.9       405.2
====================== ================== ====== ====== ====== =========== ====================

The ``final_2`` column is the path to its latest flip-flop (``u_ti_tracker.g_lane[1]``),
read with OpenSTA on its extracted parasitics at SS in mode ``func``. The new tree gains 23
ps on the trunk (BUFx12f is 8 ps faster than BUFx24 over 100 um with one load), 18 ps on the
bar and its arms (at most three loads per bar buffer instead of nine, which also clears the
55.7 ps slews at the arm inputs) and 7 ps on the tap groups. Every slew is at most 42.5 ps.

The budget does not meet the aim of 330 ps, and it meets the limit of 350 ps only if the tree
wires come down to 0.115 fF per um. Double spacing can only remove coupling to neighbours on
M6 and M7. In ``final_2`` that coupling is 4 to 9% of the extracted capacitance of the tree
nets (the extractor grounds couplings under 0.1 fF, so the true share is somewhat larger),
and a lone wire extracts to 0.095 fF per um, so 0.12 fF per um (354 ps) is the more likely
outcome. The builds measured 0.119 to 0.134 fF per um on the tree nets (0.129 on the
trunk) and 371.6 to 379.6 ps at the latest flip-flop, with every stage 1 to 4 ps slower than
the model and six bar buffers where the model had five. Nine cells would be needed for 330 ps, and
none of the nine-cell trees that were modelled holds the slew:

============================================== ======================== =====================
Nine-cell variant                              Stage that fails         Delay and slew (ps)
============================================== ======================== =====================
T3 removed, a bar buffer at the centre drives  bar, 110 um, 3 loads     46.0, 58.4
110 um to three arm buffers
same, one arm buffer per half drives twelve    arm, 55 um, 12 loads     54.9, 72.0
h2 buffers
T3 removed, trunk doubled and then quadrupled  T1 and T2, 104 um, 2     38.5 to 43.5, 48.0
so that each trunk stage drives two loads      loads; arm, 8 loads      to 53.8
============================================== ======================== =====================

The fan-out that T3 provides cannot move to a stage with a long wire, because at 13.9 ohm per
um a buffer reaches about 110 um with one load and about 100 um with two within 45 ps of slew.
Only a wire model that credits a wider wire would let the trunk and bar carry that fan-out.

A trunk that fans out along its hops was budgeted and built as well. T1, T2 and T3 each drive
about 106 um of M6 that ends in two buffers (T1 to two T2, each T2 to two T3 at the centre, each
T3 to two arm buffers at the west arm site), so the centre and bar levels go and nine cells
remain. The placed model (``scripts/clock_budget.py``, variants in ``scripts/clock_budget.json``)
gave 341.5 ps and 46.8 ps of slew with the hops at 13.9 ohm and 0.115 fF per um. Routed, the
hops change track about twelve times each and extract to 16.4 ohm and 0.128 fF per um, and the
build read 356.0 ps with 58.2 ps of slew at the hop ends (run record "Nine-cell trunk"). With one
M6 track in the middle of each row's band, which keeps the hops nearly straight, three more builds
read 364.9, 351.7 and 349.7 ps, but the hop ends still reached 52.6 to 54.6 ps and the east port
registers stayed 25.6 to 26.3 ps from the mean. A hop of routed tree wire reaches about 110 um
within 50 ps with one load but only about 95 um with two, so the 424 um from the root to the west
arm site need a fourth hop or a fan-out level, and the tree keeps ten cells.

Clock routing rule
~~~~~~~~~~~~~~~~~~

The rule ``clock_tree_2s`` gives M6 and M7 a width of 0.032 um and a spacing of 0.064 um,
twice the layers' minimum, with VIA56 and VIA67. ``flow/longlife_setup.tcl`` writes it into
the long-life technology LEF in place of ``clock_trunk_m7w``. The width table of M6 and M7
allows 0.032 and 0.16 um. The wider width is not taken, because it changes no extracted figure
and a 0.16 um wire with twice its table spacing (0.144 um) needs a band of 0.448 um on M6,
which the supply stacks do not leave. The tree stage assigns the rule to every net from a port
to the leaf drivers' inputs. The global router reserves the rule's tracks, and the detailed
router keeps its spacing along every wire, the stack pads included. It does not keep it at
line ends narrower than the layer's end-of-line width (0.0375 um), which it holds to the
end-of-line rule, so without help about 90 via landings of the tree stand 0.049 to 0.063 um
from the end of a supply pad. While the nets are routed, every supply pad on M6 and M7 is
therefore lengthened by 0.032 um at both ends along its layer, the difference between the two
spacings, as a routing obstruction (``flow/supply_keepouts.tcl``). The obstructions cover only
the tracks that the pads already take, and they are removed before the final database is
written, so they draw nothing. The route stage gives the tree nets the layer range M6 to M7, and the rule to any tree net that
lacks it. ``make clock-layers`` checks both: no tree wire below M6 outside pin access, and no
shape of another net within 0.064 um of a tree shape on M6 or M7, via landings included.

Power grid
----------

Standard-cell rails are on M1 and M2. Straps run on M9 (vertical, 1.6 um wide, a strap of
each supply every 5.4 um) and on M8 (horizontal, 0.21 um wide, one on each rail, of the
rail's own supply). A single-cut stack rises from every rail to each M9 strap of its supply
that crosses it, and the macro supply pins (M4) reach the M9 straps over them through arrays
of up to four cuts. Where an M8 strap crosses an M9 strap of its supply over a macro, V8 cuts
0.38 um apart join them. M3 to M7 carry only the stacks' pads. On M6 these are 0.07 um by
0.032 um, at every rail under every M9 strap. The chip is assumed to feed each rail from
bumps on M9 50 um apart, each with a 16 um pad on the M9 straps of its supply under it, which
the sign-off configuration gives as the power sources.

Clock tracks on M6
~~~~~~~~~~~~~~~~~~

The pads on M6 stand at every rail, 0.27 um apart, so each row leaves a band of 0.238 um
between the pads of its two rails. A tree wire of the rule needs 0.16 um (0.032 um and 0.064
um on each side). M6 tracks are 0.064 um apart, so every band holds a track within 0.032 um of
its centre, and a wire there keeps at least 0.071 um from both pads. The trunk, bar and arms
therefore pass every column of stacks on one track, and no stack has to move. A test net of
the rule on the grid of ``final_2``, from (150, 110) to (260, 110) and on to (260, 160), was
routed by the router with its M6 run straight on one track across about 40 columns of stacks,
0.096 um and 0.110 um from the pads on either side. It left no violation on M6 or M7 (only M1
supply shorts of the test cells, which were placed without row orientation).

Drop at the tree
~~~~~~~~~~~~~~~~

The static drop of ``final_2`` at TT (sign-off ``ir``, 241 mW) is 13.9 mV (1.99%) on VDD and
13.4 mV (1.91%) on VSS. Away from a few places it is 4 to 6 mV. Every point above 11.9 mV is
one of these:

================================ ======== ========== =========================================
Place                            VDD (mV) VSS (mV)   Cells there
================================ ======== ========== =========================================
row ends east of HIST0 (287, 33) 13.9                a clock gate copy and a macro clock buffer
row ends east of HIST2 (272, 73)          13.4       a macro clock buffer
and of CFG (272, 184)                     13.2
supply pin of HIST0 (280, 19)             12.3       the register file itself
west quadrant centres            12.0,               about 16 h2 buffers and hold buffers
(113, 55) and (113, 165)         11.7
================================ ======== ========== =========================================

A row that ends at a macro column is fed from one side only. Where the end lies under an M9
strap that covers the rail only in part, the grid generator draws no stack there, and in
``final_2`` 1,571 rails had none (1,544 of them in six columns at halo edges). The rails at
the worst VDD point (287, 33) reached their nearest stack 5.8 um from the row end. The grid is
changed in two places:

* Row-end stacks. Every rail that ends at a macro's halo gets a single-cut stack from M2 to
  its M8 strap within 0.5 um of its end. The grid script draws these itself, as copies of a
  rail's stack without its V8 cut, and stops if any rail end is left without one. The M8 strap
  crosses the macro and is tied to the M9 straps over it, so the row end is fed from both
  sides.
* Stacks at the tree's sites. Every rail within 3 um of the centre, the two bar sites, the two
  arm sites and the four quadrant centres gets stacks to its M8 strap at 0.54 um steps, at
  least 0.4 um from the stacks already there. The grid script finds the sites with the same
  search off the macros' halos as the tree stage, so the stacks stand where the buffers do.

The added pads stand on the rails and leave the M6 bands free. In addition, the tree stage
keeps macro clock buffers at least 3 um from a macro's halo.

The excess drop at each of these places followed the current of the cells there and the
length of rail to the nearest stack, but that model had no measured basis (an earlier build
with stronger h2 buffers read 14.7 mV where it predicted 12.8 mV). The figures of record are
the sign-off ``ir`` readings of the builds in the run record "Clock tree and grid redesign". With both grid
changes, the row ends and the tree's sites fall to 6.5 mV or less, and the worst points are
the supply pins of the four HIST register files (10.2 to 10.9 mV on VDD), which these changes
do not reach.

Checks of a build
~~~~~~~~~~~~~~~~~

A change to the rule, the grid or the tree is judged on the whole flow to GDS by ``make
clock-report`` (insertion at most 350 ps, flip-flop skew at most 80 ps, port registers within
25 ps of the mean, slew at most 50 ps at every pin of both trees, SS in both modes), ``make
clock-layers`` and the sign-off checks ``ir``, ``slack``, ``electrical`` and ``clocks``. The
layer check must have failed on a layout that breaks its rule before it is trusted.

Open items: on the release layout (flow of commit 293f237, with the supply pad keep-outs) the
insertion is 376.9 ps at SS with ten cells, while the slew (47.9 ps), skew (55.3 ps) and port
registers (17.0 ps) are met. The layout of the redesign before the keep-outs read 373.6 ps, and
the build grid_tree_5 before it had two taps behind one h3 net round ALN lane 0 at 51.2 ps (run
record "Clock tree and grid redesign"). The nine-cell trunk read 349.7 ps at best but broke the
slew limit and the port registers' offset. The macros lead the flip-flops by about 26 ps, not 50.
On the current layout (commit b5130ff, whose third-level buffers stand within 90 um of their
driver) the whole sign-off run of commit ef666b4 read 369.6 ps of insertion at SS, with 49.1 ps
of slew, 51.2 ps of skew, the port registers within 14.6 ps and the macros 23.7 ps ahead.
Electromigration of the 0.032 um tree wires is not checked by any deck. The extra stacks at the tree's sites take vertical tracks on M3, M5 and M7 beside
the tree cells, where their pins need access, and the routed builds showed no violation
there.

Clocks and modes
----------------

============ ========== ============================================================
Clock        Period     Source
============ ========== ============================================================
clk          964.5 ps   port ``clk``, northeast corner, 1.0368 GHz
rp_clk       10 ns      port ``rp_clk``, north edge, asynchronous to clk
============ ========== ============================================================

Mode ``func`` holds ``scan_en`` at 0. Mode ``shift`` runs both clocks at 10 ns and leaves
``scan_en`` free (see Scan chains). The two clocks are asynchronous. Every crossing goes through
``sync_2ff`` or is held stable by the handshake while it is sampled. In mode ``shift``,
``scan_en`` also crosses into chain 31 (see Scan chains).

The resets have no input delay in either mode, because they are asserted at any time and
released through ``reset_sync``. The path from ``rst_n`` and ``rp_rst_n`` to every synchronizer
that they feed is bounded by one ``clk`` period, counted without clock latency, and has no hold
check.

Units
-----

============================ ============================================ ============
Unit (module)                Function                                     Macros
============================ ============================================ ============
``input_tracker`` x2         input registers, schedule, row column,       HIST0, HIST1
                             circulating slot state, POH events, BIP-8
``delay_align``,             write staging, offset measurement, read      ALN x6,
``align_lane`` x6            addressing, byte select, regenerated marks   HIST2, HIST3
``service_selector``         sweep, persistency, hold-off,                SEL
                             wait-to-restore, selection bits
``ring_out_assembly``        through and add pipelines, source select,    none
                             squelch, add alignment check
``drop_tsi``,                page write staging, page control,            TSI x6
``tsi_lane`` x6              read and entry select
``config_table``             CFG reads ahead of traffic, port access,     CFG
                             page swap and copy, initialization sweep
``register_port``            rp_clk side of the handshake                 none
``register_bridge``          clk side of the handshake, decode, global    none
                             registers, table requests
``init_control``             initialization counter, squelch window       none
wrappers                     ``sram_256x256``, ``sram_64x256``,
                             ``sram_256x128``, ``sram_256x64``,
                             ``regfile_128x64``, ``clock_gate``,
                             ``sync_2ff``, ``reset_sync``
============================ ============================================ ============

The tracker instances are ``u_ri_tracker`` (ring-in) and ``u_ti_tracker`` (tributary-in).

Pipeline stages
~~~~~~~~~~~~~~~

A byte driven on a bus input after clock edge n is sampled into the tracker's input
register (stage S1) at edge n+1. Stage Sk is loaded at edge n+k. The ring-out output
register is S5, so ring-out changes after edge n+5. The tributary-out output register of
the slot group whose ring-in byte is driven after edge n is loaded at edge n+8, with the
entry read from the page of the column before. The S1 cycle of a slot group is the cycle in
which its byte is in S1. The head stage of every ring-in-timed circulating register holds
that slot group in that cycle.

Signals between units
~~~~~~~~~~~~~~~~~~~~~

All are in the ``clk`` domain. The core reset ``core_rst_n`` is the synchronized ``rst_n``,
used as a synchronous reset. ``init_active`` is high for the 256 initialization cycles.

================================== ======== ================ ================ ========================================================================================================
Signal                             Width    From             To               Meaning
================================== ======== ================ ================ ========================================================================================================
sched_cyc                          8        tracker          all              schedule cycle of the S1 byte (0 to 159)
sched_locked                       1        tracker          all              schedule locked
s1_valid, s1_col                   1, 1     tracker          all              S1 holds a valid cycle, cycle 0 (both 0 when not locked)
s1_grp                             7        tracker          all              slot group in S1
s1_data, s1_spe, s1_j1             48, 6, 6 tracker          all              the S1 bytes and marks, taken in schedule order
col_count                          10       tracker          all              column count of the S1 byte's column
row_col                            7        tracker          all              row column of the S1 byte's column
in_step                            1        tracker          all              circulating registers in step
col_moved                          1        ri tracker       ROA              S1 holds cycle 0 of a moved column start
sched_errors                       16       tracker          register_bridge  schedule error count
head_ind                           24       tracker          service_selector lane L bits 4L+3:4L = {b3bad, uneq, lop, ais} of the S1 group's slots, as the sweep would take them now
take                               1        service_selector tracker          in an S1 valid cycle: the S1 group's window is taken (spe_seen and ff_nomark written back cleared)
b3_threshold                       4        register_bridge  trackers         B3 error threshold
hist2_we, hist2_waddr, hist2_wdata 1, 7, 60 ti tracker       delay_align      HIST2 write of a group's alignment fields, lane L at bits 10L+9:10L = {just3, just2, j1_valid, j1_stamp}
================================== ======== ================ ================ ========================================================================================================

====================== ======== ============================= ======================================================================================================
Signal                 Width    From -> to                    Meaning
====================== ======== ============================= ======================================================================================================
cfg_head               126      config_table -> all           active configuration word of the ring-in S1 group, in its S1 cycle (reset value during initialization)
cfg_replaced           1        config_table -> selector      cfg_head holds the mode 3 word that replaces the group's own word for ring-out and the drop
head_sel_primary       6        selector -> align             selection in use for the ring-in S1 group's slots after a result that enters in the pass (1 primary)
tail_sel_primary       6        selector -> ROA               selection in use for the ring-in S2 group's slots, as its S1 pass updated it
tail_primary_ais       6        selector -> ROA               primary AIS-P flag of the ring-in S2 group's slots, as its S1 pass updated it
head_aligned           6        delay_align -> selector       the ring-in S1 group's slots are in state aligned
prim_data, prim_spe,   48, 6, 6 delay_align -> ROA            aligned primary of the group that is in ring-in S3, loaded with S3
prim_j1
out_squelch            1        init_control -> ROA, drop_tsi initialization or before the second ring-in column start after it
init_done              1        init_control -> bridge        initialization has ended since the core reset
settings               -        bridge -> selector            persist 3, holdoff 4, wtr 6, tick 8
page_req, page_sel     1, 1     bridge -> config_table        request to make page_sel active (one-cycle pulse)
active_page, copy_busy 1, 1     config_table -> bridge
====================== ======== ============================= ======================================================================================================

Table access (bridge to config_table, service_selector and delay_align, one port each):
``tbl_req`` is held high until ``tbl_ack`` (a one-cycle pulse) and dropped in the cycle
after it. ``tbl_we``, ``tbl_addr`` (10-bit slot) and ``tbl_wdata`` (21 bits) are stable while
``tbl_req`` is high, ``tbl_rdata`` (21 bits) is valid with ``tbl_ack``. config_table has
``tbl_active`` as well, which reads the active page instead of the shadow. Only config_table
accepts writes.

RTL freeze
----------

The RTL was frozen at commit 4502462. The bench reached 99.5% of the lines and 98.6% of the
branches there, and caught 26 of 30 drawn mutants (18 of 20 in control logic). From the freeze
on, CI also runs coverage, and an RTL change needs a reason from a report, a review finding or
a failing test. The changes since answer the review findings V5 to V8, V10 and V11: the
register port serves every access once initialization ends and withholds rp_ack through a core
reset (V6, V7), B3 degrade is a rate (V8), the primary AIS-P flag (V5), the squelch of select
slots after a moved ring-in start (V10), and the tributary-out schedule and TSI writes around
moved starts (V11). In ``make synth`` the register port changes alone add 176 cells and 11
registers, and the others 1,722 cells and 863 registers. The bench's runs from a random start
then found the trackers setting b3_bad from stale parity memory data during initialization,
which commit d6817fa corrects. Five faults at moved column starts, the first ring-in lock and
the selection timing were then mended, each with a bench test that fails without the mend
(the alignment lanes' held bytes, the first locking column start, the J1 measurement while
tributary-in is out of step, the selector's command for a replaced configuration word, and
the ring-out timing of a new selection). Commit 277e002 is the last change to the RTL's
function. Commit fa36b7b then declared the trackers' circulating registers and the selection
ring as packed arrays, with the same loops, so that a reader that maps memories without
optimizing takes none of them for a memory of 127 write ports. Synthesis of it gives 68,727
cells and the 18 macros, 49,325 of the cells registers.

Unit design
-----------

The sections below give each unit's pipeline, schedules and derived sizes.

.. include:: units/input_tracker.rst

.. include:: units/delay_align.rst

.. include:: units/service_selector.rst

.. include:: units/ring_out_assembly.rst

.. include:: units/drop_tsi.rst

.. include:: units/config_table.rst

.. include:: units/register_port.rst
