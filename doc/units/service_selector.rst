Service selector
~~~~~~~~~~~~~~~~

``service_selector`` holds SEL (``u_sel``, one ``sram_256x64``), the selection ring, a queue
of sweep captures, the evaluation pipeline that updates SEL, the tributary-in take and the
table port. SEL word w holds slots 3w to 3w+2, so slot group c uses words 2c (slots 0 to 2
of the group) and 2c+1 (slots 3 to 5). Bit 63 of every word is written as 0, and bit 20 of
each slot (forced) is kept for the evaluation and reads as 0 on the table port.

Sweep and queue
^^^^^^^^^^^^^^^

A sweep band is the 16 slot groups 16k to 16k+15, which are in S1 in cycles 20k to 20k+18
of ring-in column n, where k = n mod 8. Their update needs 64 accesses of the single SEL
port (two reads and two writes per group), and bands 7 and 0 follow each other with one
idle cycle between them. The band is therefore captured as it passes and evaluated later.

In the S1 cycle of a group of the current band, ``ri_take`` is asserted and the group is
written into queue entry c mod 32. An entry holds, per slot, the secondary failure (any of
the four ring-in indications, or ``ri_in_step`` low), the selection in use from the ring
head and ``sel_cmd`` from ``cfg_head``. After the evaluation the same bits hold the new
selection, the switch-at-once flag and the primary AIS-P flag until the group's next pass of
the ring head.

While ``cfg_replaced`` is high, ``cfg_head`` holds the mode 3 word that replaces the group's
own for ring-out and the drop, and its ``sel_cmd`` of 0 is not the slots' command. A 32-bit
register beside the queue marks such an entry. The mark is written in the cycle after the
capture, so that ``cfg_replaced`` stays off the entry write data, and the evaluation takes it
in the cycle after the pop, when it is always written. A marked group is evaluated with the
command of its last sweep (see Slot rules).

Four 7-bit group counters keep the order. ``capture_group`` is the next group the sweep
should capture, ``pop_group`` the next one to evaluate, ``done_group`` the next one whose
result is stored, and ``apply_group`` the next one whose result enters the ring. A group
stays in its entry from its capture until its next pass, 160 cycles later. At most 32
groups are captured in any 160 cycles (bands 7 and 0), so 32 entries are needed. The queue
is full from the capture of the last group of band 0 until band 7 passes the head again.

Each entry is 24 bits for the ring-in side and 12 bits for the tributary-in window (per
slot the failure and the AIS-P or LOP indication), each part behind its own ``clock_gate``. Entries are stored inverted because the flops have only
an inverted output. One 32:1 read port serves the evaluation in idle cycles and the ring
update in valid cycles.

Evaluation pipeline
^^^^^^^^^^^^^^^^^^^

The evaluation takes one group every five cycles, aligned to the ring-in schedule. Cycle t
is an idle cycle (``ri_s1_valid`` low) in which the queue holds a group and the pipeline is
free.

====== =========================================================================
Cycle  Step
====== =========================================================================
t      entry read into the work register, read request for word 2c registered
t+1    read request for word 2c+1
t+2    no request of the evaluation, the table port may use it
t+3    word 2c evaluated from the registered read data, write request registered
t+4    word 2c+1 evaluated, write request registered
t+5    result written into the entry (the next idle cycle, also the next pop)
====== =========================================================================

SEL output goes straight into a 63-bit register, and the write data, address and enables
are registered, so a word is written three cycles after it is read. Captures come only in
valid cycles and results are stored only in idle cycles, so they never meet on the entry
write data.

In steady operation group j of band k (k = 1 to 7) is captured in cycle 20k + j + j/4 and
evaluated from cycle 20k + 5j + 4. Band 0 waits behind band 7 and is evaluated from cycle
64 + 5j of its column. The last group of band 0 is evaluated at cycle 139 and stored at
cycle 144, 34 cycles before its next pass.

Tributary-in windows
^^^^^^^^^^^^^^^^^^^^

The indications of the primary copy are taken at tributary-in timing. Group c may be taken
while it lies among the 32 groups from ``pop_group`` on and its entry holds no window, that
is, between the evaluation of group c-32 and the evaluation of group c. This interval is at
least 200 cycles (from band 7 to band 1), longer than the 160 cycles between two passes of
a group on tributary-in, so every window is taken exactly once per sweep whatever the phase
between the two inputs. It is taken at the first pass in the interval, at least 40 cycles
before its use, so in steady operation every window spans exactly 8 columns. A take that
meets the evaluation of its own group goes straight to it.

``ti_take`` is registered. It is decided one cycle ahead from the tributary-in S1 group and
validity (the group after a valid cycle is one higher, and an idle cycle follows group 4m+3).
The window is recorded only if the S1 group of the following cycle is the one predicted,
which fails only at a moved tributary-in column start. The primary copy of a slot is failed
in a sweep when its window has a defect indication, when no window was recorded, or when
``ti_in_step`` was low at the take or at the evaluation. Its AIS-P flag is set only when a
window was recorded with ``ti_in_step`` high at the take and shows AIS-P or LOP. The flag is
registered at the pop and stored with the result. ``ti_sched_cyc`` and
``ti_col_count`` are not needed by this rule.

Slot rules
^^^^^^^^^^

Each evaluation applies the rules below to the three slots of a word. PERSIST, HOLDOFF,
WTR and TICK are the register values. A count is made in the sweep in which its condition
holds.

============ ==================================================================================
Field        Rule
============ ==================================================================================
pcnt, scnt   One more in a sweep with a failure of the copy, held at 7, and cleared in a
             sweep without one.
pdef, sdef   Set while the copy fails and its count has reached PERSIST (0 acts as 1).
holdoff      Counts the sweeps in which the selected copy's defect is declared and the
             other copy has none. The selection switches in the sweep that finds the count
             at HOLDOFF. The count is cleared when the condition breaks.
wtr          Counts ticks while the secondary is selected and the primary has no declared
             defect. The selection returns to the primary in the sweep in which the count
             with this sweep's tick reaches WTR. The count is cleared otherwise.
sel          Set to the commanded copy while ``sel_cmd`` is 1 or 2, which also clears the
             hold-off and wait-to-restore counts. In a marked group the last command is
             repeated: a slot with forced set keeps sel as if it were commanded to that
             copy, and the rules act on the others.
forced       Set when the evaluation was forced, by ``sel_cmd`` 1 or 2, or by the forced
             bit that a marked group repeats.
pending      Set when the new selection differs from the one in use at the capture and does
             not switch at once.
============ ==================================================================================

A hold-off switch takes precedence over a wait-to-restore return in the same sweep. The
switch-at-once flag of a slot is set when the copy that the new selection leaves has a
declared defect. This covers a switch away from a failed copy, and also a pending switch
whose copy in use fails before its J1.

A tick is counted at the evaluation of group 0, so all slots of one sweep see the same
tick. Every TICK-th sweep is a tick sweep, and a TICK of 0 acts as 1.

Selection ring
^^^^^^^^^^^^^^

The ring has 128 stages of 18 bits, the selection in use, the selection to apply at the
common J1 and the primary AIS-P flag for each slot, behind ``u_ring_gate``. The flag costs 768
flip-flops in the ring and 192 in the queue's tributary-in part. It shifts in the valid cycles of the
ring-in schedule, and the head stage holds the S1 group. Odd stages hold the complement, so
that each stage takes the inverted output of the next one. In a valid cycle whose S1 group
is at the head, the head is updated and written to the tail as follows.

#. If the group is ``apply_group`` and its result is stored, the selection to apply takes
   the new selection, and the selection in use takes it as well where the switch is at once.
   The AIS-P flag takes the stored flag.
#. Where ``ri_s1_j1`` and ``head_aligned`` are both set, the selection in use takes the
   selection to apply.

The tail stage therefore holds the updated head of the group in its S2 cycle, and ring-out
assembly takes the selection in use and the flag from it as ``tail_sel_primary`` and
``tail_primary_ais``. A result that enters the ring in a pass, and a switch at the common J1,
take effect for ring-out in that pass, so a new selection takes effect from the group's next
pass after its sweep, and a switch at the common J1 carries the new copy from the J1 byte
on. Taking the tail stage, a register that already exists, keeps ring-out off the path from
``head_aligned`` through the update, which has little margin.

``head_sel_primary``, for the alignment unit in the S1 cycle, is the selection in use after
step 1 alone. Step 2 changes the selection only at a J1 whose measurement equals d, where
the alignment rules give the same result for either selection, so this keeps the path from
``head_aligned`` out of the alignment unit as well.

The unit counts the group at the head itself. A lag of up to 25 groups behind ``ri_s1_grp``
is made up with one extra shift in each idle cycle, and any other error with a held shift
in each valid cycle, so the ring is back in step within one column, and never later than
the tracker's registers. While it is out of step the head is not updated, and a result whose
pass finds it out of step is dropped. A queue restart also drops the results that have not
entered the ring, although their SEL words are written. The ring then holds an older
selection than SEL until the group's next result enters, at most one sweep after the ring is
in step again. Ring-out assembly squelches every select slot from a moved ring-in column
start until ten in-step columns have passed, so such a selection never reaches ring-out.

Disturbances
^^^^^^^^^^^^

A capture that is not ``capture_group``, or that would overfill the queue, restarts the
queue at the captured group. All recorded windows are then cleared and the result of a
group in the pipeline is not stored, although its SEL writes complete. While the queue is
empty, the counters follow the first group of the next band of the ring-in sweep, which is
registered one cycle late, and the windows are cleared when it moves. After initialization
or a disturbance, the groups evaluated before a window could be taken count their primary
copy as failed once.

Table port and initialization
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A SEL_STATE request divides ``tbl_addr`` by 3, one quotient bit a cycle, and then reads the
word in the next cycle without an evaluation request. ``tbl_ack`` is high three cycles after
the cycle that issues the read, with ``tbl_rdata`` selected from the read register. A read that meets
the evaluation of the same word returns the word before or after it.

While ``init_active`` is high, every cycle writes zeros to the next SEL word, so all 256
words are written, the last in the first cycle after it. The ring shifts in every cycle and
takes zeros at the tail, and the queue counters and window flags are cleared. Every slot
then selects the secondary with all counts at 0.

Assertions
^^^^^^^^^^

The rules are checked by labelled assertions in the unit, written with pipeline steps and
``$past`` in place of sequence delays.

======================================= ===========================================================
Label                                   Property
======================================= ===========================================================
holdoff_before_leaving_primary          an automatic switch away from the primary needs the
                                        primary defect declared and HOLDOFF earlier such sweeps
holdoff_or_wtr_before_leaving_secondary an automatic switch to the primary ends a hold-off or a
                                        wait-to-restore
healthy_copies_keep_selection           without a command and with both copies healthy, only a
                                        wait-to-restore return changes the selection
command_selects_copy                    a command selects its copy
kept_command_holds_copy                 a repeated forced command keeps the selected copy
word_written_back                       the evaluated word is written in the next cycle
return_at_common_j1                     the selection in use changes only at a ring-in J1 with
leave_at_common_j1                      the slot aligned, or when the switch is at once
update_enters_ring                      the updated head enters the ring tail
window_used_once                        a recorded window stays until its evaluation
window_taken_once                       a recorded window is not taken again
queue_in_order                          the four group counters stay in sweep order
======================================= ===========================================================
