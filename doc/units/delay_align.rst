Delay alignment unit
~~~~~~~~~~~~~~~~~~~~

``delay_align`` holds the two HIST macros of the alignment (``u_hist2``, ``u_hist3``), the
ring-in read pipeline, the buffer write schedule and the table port. Six ``align_lane``
instances (``u_lane0`` to ``u_lane5``) each hold one lane's write staging, its 256x256 buffer
(``u_aln``) and its byte select. ``SLOT_GROUPS_PER_WORD`` must be 32, which an assertion
checks. The value 16 would need two 256x128 buffers per lane and is not built.

Read pipeline
^^^^^^^^^^^^^

Edges are counted from the edge that loads ring-in S1 (edge 0), so S3 is loaded at edge 2.
A look-ahead counter names the slot group that reaches S1 five cycles later. It restarts at
every ring-in cycle 0, so a moved column start is followed within one cycle. Every slot group
of a locked ring-in schedule passes the stages below, whether or not a J1 is present.

===== ===================================================================================
Edge  Action
===== ===================================================================================
-4    HIST3 read address registered from the look-ahead
-3    HIST3 read (offset d and state of the group's six slots)
-2    HIST3 word registered, tributary-in column and row column at S1 predicted, HIST2
      read address registered
-1    HIST2 read, read column ``ti_col - d`` and row column ``(ti_row_col - d) mod 90``
      registered, range limits formed from ``cyc(c)``
0     step applied, buffer address registered in each lane, HIST2 word registered, J1
      stamps compared with the read column, phase flags registered
1     buffer read, regenerated marks and measured distance registered
2     ``prim_data`` from the 32:1 byte select, ``prim_spe`` and ``prim_j1`` loaded, new
      alignment state registered
3     HIST3 write of the slots that were measured or stepped
===== ===================================================================================

The tributary-in column count and row column are predicted three cycles ahead from
``ti_sched_cyc``. The count advances when the schedule passes cycle 159 before S1, and the row
column then advances with a wrap from 89 to 0. The prediction equals the value at S1 except
in the cycles around a moved tributary-in column start or a row column that the tracker sets
from the SPE marks, which both disturb the primary anyway. The same predicted column serves the
buffer address, the J1 mark and the row column of the marks, so these always describe the same
column. The tributary-in cycle used by the range check is predicted one cycle ahead in the
same way, and the ring-in cycle is ``cyc(c)`` of the group in the pipeline. The four phase
limits of the range check are formed from ``cyc(c)`` at edge -1, so that the cycle before S1
holds only the increment of ``ti_sched_cyc`` and four compares. ``prim_spe`` and ``prim_j1``
are 0 in ring-in idle cycles.

Measurement and state
^^^^^^^^^^^^^^^^^^^^^

A ring-in J1 is measured when its pass is valid and outside initialization, ``ri_s1_grp``
equals the group in the pipeline and the tributary-in registers are in step (``ti_in_step``,
which stays low until the tributary-in schedule locks). The flag is taken in the S1 cycle of
the J1, the cycle whose ``ti_col_count`` gives the measured offset. The new state and d are
registered at edge 2 and written at edge 3.
The selection is ``head_sel_primary`` of the slot in its S1 cycle: the selection in use once a
result that enters the ring in that pass is applied, without a switch at the common J1 (see
Selection ring in the selector's unit design).

================================================= ======================= ======================
Measured J1                                       Primary selected        Primary not selected
================================================= ======================= ======================
stamp with ``j1_valid`` clear, or out of range    not aligned, d kept     not aligned, d = 2
in range, ``d_meas`` equal to d                   aligned                 aligned
in range, ``d_meas`` larger than d                step up, d kept         aligned, d = ``d_meas``
in range, ``d_meas`` smaller than d               step down, d kept       aligned, d = ``d_meas``
================================================= ======================= ======================

A pass that applies a step and has no measured J1 writes the new d with state stepped. A pass
with neither leaves the slot's HIST3 bits unwritten.

Offset steps
^^^^^^^^^^^^

A slot in state step down is read at ``d - 1`` in the first pass whose read column at ``d``
has row column 0 or 1, so that column is skipped. A slot in state step up is read at
``d + 1`` in the first pass whose read column at ``d + 1`` has row column 0 or 1, so that
column is repeated. Steps are taken only in the states step up and step down, so a slot in
state stepped keeps its d until the next J1 is measured. One step is applied per measurement,
because the state does not record how far the last measurement was from d. If the offset
moved by more than one column, the next J1 measures again and sets the next step. A J1 in the
same pass is judged against the stepped d.

Aligned flag
^^^^^^^^^^^^

The selector sees the alignment only through ``head_aligned`` and never reads HIST3. In the
S1 cycle of a group, bit L is set when slot 6c + L is in state aligned and, if ``ri_s1_j1``
marks its J1 in that cycle, the J1 is measured with a valid stamp whose ``d_meas`` equals d,
and d is in range at the phase of the pass. Every other state reads as 0, as do idle cycles,
initialization and reads issued during initialization. A J1 that is not measured clears the
bit for its pass, so a switch that waits for the common J1 is not made at it.

The J1 mark is only known in the S1 cycle, so ``head_aligned`` is a combinational output. Its
inputs are prepared at edge 0. For each slot the state is compared with aligned, the stamp
(with ``j1_valid``) is compared with the read column ``ti_col - d`` straight from the HIST2 read
data, and d is sorted into 2 to 62, 0 or 1, and 63 or 64 for the range check. The stamp
compare stands for ``d_meas = d`` because the read column uses the tributary-in column
predicted for S1. In the S1 cycle the unit checks that ``ti_col_count`` matches that
prediction, compares ``ri_s1_grp`` with the group, takes the in-step flag, selects the phase
flag for d and gates the J1. A moved tributary-in column start can upset the prediction, and
the bit is then 0 for a J1 in those passes.

The stamp compare is seven bits behind the HIST2 read and had 484 ps of slack in the unit
synthesis, an estimate because the macro model is typical only. The S1 part is about six gate
levels on the path from the ring-in tracker's S1 registers to the selector's ring register.
In a synthesis of the full RTL, that path had 94 ps of slack before wires were estimated.

Range check
^^^^^^^^^^^

The true offset ``D = 160 * d_meas + phase`` (phase = tributary-in cycle minus ``cyc(c)``,
-158 to 159) is never formed. Only four values of ``d_meas`` leave the result to the phase:

========== ==================== ====================================
d_meas     In range when        Reason
========== ==================== ====================================
0          phase >= 64          D >= 64
1          phase >= -96         D >= 64
2 to 62    always               162 <= D <= 10079
63         phase <= 120         D <= 10200
64         phase <= -40         D <= 10200
65 to 127  never                D > 10200
========== ==================== ====================================

The tracker's HIST2 word of a slot group is registered and written two edges after its
tributary-in S1, and HIST2 is read at edge -1. A primary J1 is therefore seen by a secondary
J1 that follows it by ``D >= 4`` cycles. A secondary J1 at ``D <= 3`` finds the stamp of the
previous frame with ``j1_valid`` clear and sets the state to not aligned, as does one that
follows the primary by more than 64 columns. Both are outside the range anyway.

Write staging and schedule
^^^^^^^^^^^^^^^^^^^^^^^^^^

Each lane registers the tributary-in byte and slot group and stores byte g of a word at
staging position g (32 bytes). Let T be the tributary-in S1 cycle of the word's last group
(``32w + 31``). Byte 31 is in staging from edge T + 2. The write request is raised at
T + 1. The write address is loaded into the lanes at the first edge from T + 2 on that loads
no read address, and the write follows one edge later, between T + 3 and T + 7. A regular ring-in schedule leaves one cycle
in five free, so five tries always suffice. The fifth try takes a read's cycle, so a moved
ring-in column start cannot stretch the wait. The lanes then lose that one read.

Byte g of the next word reaches tributary-in S1 at ``T + 2 + g + floor(g/4)`` in a regular
schedule. A column start in the idle cycle T + 1 brings it one cycle earlier. No start
brings it earlier still, because a start in cycle T takes the place of the word's last group,
and the word is not written. Byte g therefore reaches staging at ``T + 3 + g + floor(g/4)`` at the earliest.
Bytes 0 to 3 can be overwritten before the latest write edge (byte 3 at T + 6), and the lane
copies them into a 4-byte holding register at edge T + 2. Byte 4 is overwritten at T + 8 at
the earliest, after the latest write. The buffer serves 128 reads and 4 writes per lane and
column.

Buffer limits
^^^^^^^^^^^^^

The read of slot group c is at edge 1, which is ``D + 1`` cycles after the tributary-in S1 of
the same slot's byte. Its word is written at the latest ``k + 7`` cycles after that S1, where
``k = cyc(32w + 31) - cyc(c)`` is at most 38. The column 64 columns later overwrites the word
at the earliest ``10240 + k + 3`` cycles after it, with k at least 0. Every read of a true
offset D finds the right byte when:

* ``D + 1 > 38 + 7``, so ``D >= 45``, and
* ``D + 1 < 10240 + 3``, so ``D <= 10241``.

The range check admits 64 to 10200, which leaves 19 cycles below and 41 cycles above. A slot
without an in-range measurement is read at d = 2, which gives D between 162 and 479.

Table port
^^^^^^^^^^

A request is taken in the idle state. The slot number is divided by 6 in ten cycles, one
quotient bit a cycle, which gives the HIST3 word and the lane. The read uses the first cycle
that the look-ahead leaves free. A regular schedule leaves one within five cycles and a
single moved column start within eight. After seven cycles without one, which only column
starts less than four cycles apart can cause, the read takes the eighth cycle in place of
the look-ahead's read. That slot group's pass then carries no valid bit down the read
pipeline, so it reads no buffer, makes no measurement or step, is not aligned and gives its
aligned primary no marks. ``tbl_ack`` follows the read
edge by two cycles, with ``{11'b0, state, d}`` on ``tbl_rdata``. The next request is taken once
``tbl_req`` has been seen low. Slot numbers of 768 and above are not decoded.

Initialization
^^^^^^^^^^^^^^

A registered copy of ``init_active`` drives a sweep that writes every HIST3 word to
unmeasured with d = 2 and every HIST2 word to 0, each word twice in 256 cycles. The
sweep has priority over the tracker's HIST2 writes, so HIST2 is known when tributary-in never
locks. The buffers are not swept.

Align lane ports
^^^^^^^^^^^^^^^^

============ ===== ========= ================================================================
Port         Width Direction Meaning
============ ===== ========= ================================================================
clk          1     in        core clock
core_rst_n   1     in        synchronous reset of the valid bit and buffer enables
ti_valid     1     in        ``ti_s1_valid``
ti_index     5     in        byte position of the S1 group in its word (``ti_s1_grp[4:0]``)
ti_byte      8     in        the lane's S1 byte
rd_en        1     in        read at the next edge but one (cycle -1 of the group)
rd_addr      8     in        ``{x[5:0], c[6:5]}`` of the read
rd_byte      5     in        ``c[4:0]``, the byte to select
wr_en        1     in        write the full word at the next edge but one
wr_addr      8     in        ``{column[5:0], w}`` of the word
prim_byte    8     out       selected byte, loaded with S3
============ ===== ========= ================================================================

Size
^^^^

A synthesis of ``delay_align`` alone at the slow corner with the long-life derates gave
10,020 cells, 2,868 of them registers, with six 256x256 and two 128x64 macros. The staging
takes 1,536 registers, each with a load enable. Every register is followed by an inverter,
because the library's flip-flop has only a QN output and register polarity is kept. With
300 ps given to each side of the unit's ports, the synthesis estimate of the layout met the
clock with 13 ps of slack, on the path from ``ti_col_count`` to ``head_aligned``. Before
buffering, the initialization sweep counter missed by 68 ps behind ``init_sweep``, a register
with 121 loads whose buffers are left to the layout. The buffer read into the byte select had
440 ps of slack, but the buffer model has a typical view only, so that figure is an estimate.
