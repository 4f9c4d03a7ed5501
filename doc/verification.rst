Verification plan
=================

Riesa-DNI is verified by one self-checking testbench, ``riesa_dni_tb``, written from the
specification and the interface document alone. It drives ring-in, tributary-in and add from
generators of SONET-like streams, acts as master on the register port, and compares every
valid byte of ring-out and tributary-out, with its SPE and J1 marks, against a reference model
in every cycle. Register reads are compared with the model's tables. The design review's
findings are named below by their identifiers (R1 to R14 and S1 to S6 for the plan, V1 to V12
for the specification).

Testbench
---------

============================ ==================================================================
File                         Content
============================ ==================================================================
``tb/riesa_dni_model.sv``    reference model and input schedules (package ``riesa_dni_model_pkg``)
``tb/riesa_dni_stream.sv``   stream generator (package ``riesa_dni_stream_pkg``)
``tb/riesa_dni_tb.sv``       top module: clocks, resets, bus drivers, register master, runs
============================ ==================================================================

The files are compiled in this order, after the RTL and the macro models in ``tb/models``.
Verilator 5 builds the bench with ``--binary --timing``, and the bench also runs in the
four-state simulator. It uses no DPI, writes no files and reads no signal inside ``dut``.

A run is selected with ``+test=NAME``. The period of ``clk`` is taken from ``+period_ns``
(0.9645 ns by default), and ``rp_clk`` runs at 10 ns, offset by 1.7 ns. Inputs are driven at
the falling edge of their clock and outputs are sampled at the falling edge, so a byte driven
after rising edge n is expected on ring-out after edge n+5 and, in steady operation, on
tributary-out after edge n+168. Both resets are asserted from time 0, or from 0.05 ns in the
runs from a random start. Every run has a watchdog on its cycle count, prints the number of bytes checked and matched, and ends with ``BENCH
PASS`` or ``BENCH FAIL``. ``+trace_from=N +trace_to=M`` prints the bus control signals and the
model's ring-in schedule for a range of cycles, and ``+mismatches=N`` prints up to N mismatches
(25 by default).

Stimulus
--------

Each bus carries 768 slots. A slot's SPE fills row columns 3 to 89 of every row, with the
justification exceptions below, and its J1 comes once every 783 SPE bytes, so once a frame at
a fixed pointer. The first J1 of each slot is placed at a column chosen by the run, early in
the run. Before the first J1 the SPE carries payload, and the last of those bytes clears the
running BIP-8, so that the first B3 check holds whether or not the tracker counted bytes before
the first J1.

================= ==================================================================================
Byte              Content
================= ==================================================================================
J1 (SPE byte 0)   random
B3 (SPE byte 87)  BIP-8 of the SPE-marked bytes from the previous J1 up to the byte before this J1,
                  with a chosen number of adjacent bits inverted in one or more successive B3
                  bytes when a run injects B3 errors, starting at bit (column mod 8)
C2 (SPE byte 174) ``8'h16``, or ``8'h00`` from a chosen column on for UNEQ-P
other SPE bytes   random ``8'h01`` to ``8'hFF``, never ``8'h00``
overhead bytes    random ``8'h01`` to ``8'hFE``, no marks
AIS-P             ``8'hFF`` in every column, no marks
================= ==================================================================================

Ring-in starts 200 cycles after the core reset is released, and the first SPE byte of every
stream is in its column 2, after the initialization. Tributary-in leads ring-in by a phase that
each run sets, and add follows ring-in's timing. The row column of each stream's column 2 is
also set by the run, so that its first overhead columns come soon and the trackers find the
row column early.

An AIS-P gap replaces the bytes of a slot while its pointer runs on underneath, so the next J1
keeps its frame position. The BIP-8 covers only the bytes sent with an SPE mark. A gap starts
after the C2 byte of its SPE or before the first J1, so that no tracker check falls on a byte
that the tracker counted differently. A negative justification gives row column 2 of the chosen
row an SPE byte, and a positive one takes the SPE byte away from row column 3. A new pointer
restarts a slot's SPE with a J1 in a chosen column, so that its B3 check comes 87 bytes later
and checks the BIP-8 of the short SPE before it. That BIP-8 is random, or set to a chosen value
through the last byte of the short SPE. A slot can take two new pointers, which gives two B3
checks within about 100 columns.

The timing faults, several of which a stream can carry, are an early column start (the column
is cut short), a late column start (extra cycles that keep the valid pattern, carry no bytes and
no column start), a dropped valid cycle (``P_valid`` low while the byte is still driven), and on
add a column start moved to another cycle or an extra column start. A loss-of-pointer gap is
like an AIS-P gap but carries overhead bytes without marks.

Register settings are kept small so that the selector cases complete within a frame and the next
J1 (PERSIST 2, HOLDOFF 0 to 2, and in the selector run TICK 5 and WTR 9). A B3 degrade needs two
errored checks in one 2048-column window, so the align_lead run and two selector cases make the
second check early with a new pointer, and the selector run goes on to 4,160 columns for the
cases that span whole windows. Runs in which the primary must not return set WTR 63 and TICK
255, or rely on the default wait-to-restore outlasting the run. A slot that must carry the
primary loses its secondary from the start, by an AIS-P gap, or by a loss-of-pointer gap where
an AIS-P byte on ring-out must come from the squelch alone.

Reference model
---------------

The model follows the specification's rules cycle by cycle. It keeps the ring-in and
tributary-in schedules (lock at the first column start after reset, schedule errors, moved
starts), the two TSI pages as the ring-in columns leave them, a whole word at a time when a
column completes it, the last 128 tributary-in columns for the alignment buffer, the SPE marks
of each slot group's recent tributary-in passes, both configuration pages with the page swap and
copy, the add alignment state, the tributary-in row column found from the SPE marks, each slot's
J1 stamp and justification flags, and each slot's offset d and alignment state. The alignment
state covers the steps, the stepped state and the not-aligned state in which a selected primary
keeps its d. After a moved tributary-in start the model applies no J1, stamp or justification
flag before the cycle from which the specification puts the circulating registers back in step
(5g + 1 or 5(128 - g) cycles after the move, for g slot groups passed). The J1 mark of the
aligned primary is judged from the stamp alone, also where the row column has to be found again.

For every output byte the model builds the set of values that the specification allows, and
the byte must equal one of them. Where the specification fixes the behaviour the set has one
member.

======================================= ================================================================
Output                                  Rule
======================================= ================================================================
``ro_valid``, ``ro_col``                ring-in schedule delayed by 5 cycles, exact
``to_valid``, ``to_col``                ring-in schedule delayed by 8 cycles, exact
ring-out, mode 0, 2 and 3               through byte, add byte or AIS-P, exact
ring-out, mode 1                        the selected copy, where the aligned primary is the
                                        tributary-in byte of column ``ti_col - d`` with the
                                        regenerated marks, exact for the bytes and marks
primary AIS-P flag                      AIS-P on a mode 1 slot that uses the primary, in the passes
                                        that follow a sweep whose primary window had no SPE mark
                                        (see below), exact once the sweep offset is known
tributary-out                           the entry of ``drop_src`` that the page of ring-in column k
                                        holds when column k+1 reads it, under the configuration of
                                        column k+1, or ``8'h00``, exact
page swap                               column of the swap exact when the write is acknowledged
                                        within the column of its request, otherwise the first new
                                        column lies in a window, and every column uses one page
selector switch                         one switch in a window derived from PERSIST, HOLDOFF and the
                                        8-column sweep, and every switch of a run on one sweep
                                        schedule (see below)
return to the primary, forced switch    at the slot's ring-in J1, whose byte already comes from
                                        the new copy, exact
squelch after initialization            ends at the second ring-in column start after the
                                        initialization, which is known to within 12 cycles
add misaligned                          AIS-P on mode 2 slots, with 8 cycles either side of each
                                        change of the add state allowed to carry either
first three groups after a moved        AIS-P in every mode and no drop, exact; for the first lock,
ring-in start, and of the column at     either within the 12 cycles in which initialization is
which ring-in first locks after         known to end
initialization
mode 1 after a moved ring-in start      AIS-P from the moved start until the tenth later column
                                        start with the ring-in registers in step, exact
primary failures after a tributary-in   the slots that leave the primary lie between the failures
move                                    required and those allowed by one column offset (see
                                        below)
tributary-in out of step                AIS-P on primary-selected slots in the window below, exact,
                                        and either AIS-P or the selected copy until 5n + 20 cycles
                                        after the move
payload order on watched slots          783 SPE bytes from one ring-out J1 mark to the next, and the
                                        primary's own SPE bytes in order, each at the index that
                                        ring-out has reached since its last J1 mark
======================================= ================================================================

A moved column start leaves the circulating registers rotated by the number of slot groups that
the old schedule had passed in its column, and n is that number or 128 minus it, whichever is
smaller. With one correcting shift per idle cycle the registers stay out of step for at least
the first 5n cycles of the new schedule. AIS-P is therefore required on every slot whose
selection is the primary from cycle 1 to cycle 5n - 10 after a moved tributary-in start. The
margin covers one correction and the stages at which the block samples the in-step flags. The
tributary-in window is counted in ring-in input cycles, because the squelch acts at ring-in
timing. After a moved ring-in start every mode 1 slot carries AIS-P for ten in-step columns. A
column start counts as in step when it comes at least 5n + 20 cycles after the move, and one
between 5n - 8 and 5n + 20 cycles may count either way. For each move the run reports how many
bytes fell where AIS-P is required, how many were squelched and the last squelched byte.

The primary AIS-P flag in force at a pass is the one that the group's last sweep column before
it decided. For that sweep the model finds the take of the window (the first tributary-in pass
of the group after the evaluation of group c - 32) and the take of the sweep before, and the
flag is set when no pass between them carried an SPE mark in the slot's lane. A take within 6
cycles of that evaluation is tried both ways, and where the two disagree, or where the offsets
still left disagree, the byte may carry either. The selector run reports the bytes where the
flag required AIS-P and those that could carry either.

The long tributary-in move of the input_errors run is checked against the sweep as the unit
design of the selector gives it. In steady operation group j of band k is evaluated from cycle
20k + 4 + 5j of its sweep column (band 0 from cycle 64 + 5j), and its window is taken at its
first tributary-in pass after the evaluation of group c - 32. The primary fails when the
registers are out of step at the take or at the evaluation. For each of the eight offsets
between the block's column count and the bench's, the model lists the groups that must fail
(take or evaluation surely inside the out-of-step time) and those that may (within 6 cycles of
it, or with a take too close to call). One offset must hold every required group and no other
than the allowed ones. The bench sees a slot leave the primary as secondary bytes on ring-out.

A new selection takes effect on ring-out from the group's pass in the column after its sweep
column. The sweep column follows the block's own column count, which the ports show only
through SEL_STATE, and the specification leaves open which eight bytes a take covers. The model
keeps the 72 combinations of these (count offset, take after a gap of indications, take after a
state change) and removes those that a resolved switch rules out. Every later switch in the run
must then fall where one of the remaining combinations puts it, so a persistency or hold-off
count that is one sweep off fails the run.

The selector run places the count offset itself. It reads SEL_STATE of slot 24 (secondary
UNEQ-P) once a column while the switch is due, with the request raised 8 to 18 cycles after the
cycle from which the selector's unit design evaluates the group. A read then cannot meet the
evaluation, and the first one that shows the switch gives the sweep column. Only the
combinations with that offset are kept, so a selection that reaches ring-out one pass late fails
the run, and so does a primary AIS-P flag that acts one pass late.

After a reset the outputs are not judged until the 5-cycle pipeline has been flushed, and
tributary-out not until 171 cycles after the reset. The bytes of idle cycles and
``scan_out`` are not checked. The release of ``rst_n`` passes two synchronizer stages, so the
core takes its inputs from the second cycle after the release, and the model ignores a column
start driven in the first one.

Tributary-out is checked exactly around moved ring-in starts as well. A column that an early
start cuts short completes only some of its words, and the model's page keeps the older entries
of the others, which the next column reads. The aligned primary read back across a moved
tributary-in start is checked exactly too. A column that an early start cuts short is counted,
and the buffer keeps the words that it completed, so a read of one of those words must return
the bytes of that column. A read of a word that the column did not complete is not checked.
Two other reads are not checked. The specification does not say whether the extra column of a
late tributary-in start is counted, so a primary read back across one may come from the
neighbouring column. The unit design predicts the tributary-in column of a read ahead of its S1
cycle (Delay alignment unit, Read pipeline), so a read from one cycle before to three cycles
after a moved tributary-in start may use the column before it. The squelch while tributary-in
is out of step is still checked there. In reset_random the outputs are not judged once the
ring-in column start is stuck high, and in the runs from a random start not before the core
reset has acted.

Register reads are checked against the model for the configuration pages, CONTROL, STATUS, the
three error counters, the settings and ALIGN_STATE (d and state). SEL_STATE is checked for
``sel``, ``pdef``, ``sdef`` and the zero spare bits, and after a B3 check also for ``pcnt`` and
``scnt``, which must be zero for a clean copy and not zero for a degraded one. While ``pending``
is set, ``sel`` holds the new selection rather than the copy in use, so ``sel`` is not judged
then.

A monitor on the register port checks the handshake at each rising edge of ``rp_clk``. It
fails a run when ``rp_ack`` rises without a request, falls while the request is high, changes
``rp_rdata`` while high, is unknown, or is still high after the first ``rp_clk`` edge of a
register port reset that the bench applied. Because ``rst_n`` clears ``rp_ack`` asynchronously,
``rp_ack`` is also checked 0.1 ns after every falling edge of ``clk`` and must be low whenever
``rst_n`` is low. A rise of ``rp_ack`` fails the run when ``rst_n`` is low or initialization has
not ended, which is at the 258th rising edge of ``clk`` after the release. The rise is judged
10 ps after the edge, since a rise at the ``rp_clk`` edge that meets the fall of ``rst_n`` is
cleared in the same time step.

Accesses made through the timed tasks of the bench are held to the latest acknowledge that the
interface document gives for their kind. The time runs from the later of the ``rp_clk`` edge
that first samples ``rp_req`` and the end of initialization, to the rising edge of ``rp_ack``.
The reset values, the accesses with ring-in idle or lost and the accesses around a core reset
are timed in this way. The other runs use the untimed tasks, whose only limit is 400 ``rp_clk``
cycles.

Random start
------------

Two runs start the design from random values and apply the resets at their minimum length
(4 ``clk`` and 3 ``rp_clk`` cycles). Verilator randomizes every flip-flop and memory of the
design, the macro models' arrays included, and the bench's own variables that have no initial
value, with ``+verilator+rand+reset+2`` and the seed of ``+verilator+seed+N``. The seed given
in the run's arguments replaces the one that sign-off puts first. Both reset inputs are high
at time 0 and fall 0.05 ns later, before the first clock edge, so that the asynchronous clears
see an edge. With the resets low from time 0, a selector assertion failed at time 0 on the
random state for seeds 2 and 4 of reset_min.

================ ==============================================================================
Order            Resets
================ ==============================================================================
``together``     both from 0.05 ns (the start of reset_min)
``core_port``    the core reset from 0.05 ns, then the register port reset from cycle 60,
                 during initialization, with ``rst_n`` high
================ ==============================================================================

In ``core_port`` each reset acts alone. The register port domain runs from its random values
until its own reset, so the handshake monitor judges it only from then on. An order with the
port reset first is not run, because the core would then run from random values before its own
reset, and the selector's assertions fail on such a core. The ring-out and tributary-out checks
start with the core reset.

The first reset of a random start is left out of the check that ``rp_ack`` is low while
``rst_n`` is low. The simulator clears a register on the falling edge of its asynchronous clear,
and a clear that starts low gives it none, so the register keeps its random value until its next
clock edge.

In reset_random the register port is first used with every bus idle from reset, so the reset
values, the CFG write and the swap are served before ring-in has ever locked. While ring-in is
lost later its schedule runs on, and PERSIST 7 and HOLDOFF 15 keep every select slot on its copy,
so the outputs are still checked. With the column start stuck high every cycle restarts the
ring-in schedule, no cycle is left free for CFG or HIST3, and the accesses depend on the
eighth-cycle rule. The outputs are not judged from then on, because the model does not follow
the TSI pages and the circulating registers through columns of one cycle.

``make bench-random`` runs reset_random in both orders and reset_min, each from five seeds, in
the simulator's two-state mode, where every flip-flop and memory of the design starts from the
seed's values (``tools/bench.mk``). Each run is judged by its pass line.

From a random start the RTL of commit 5ac422c left b3_bad set after initialization, where the
specification clears it (Input trackers, B3 degrade). In each tracker the second stage of the
circulating registers sets b3_bad from the count bits of the parity memory's read data
(``rtl/input_tracker.sv``, ``count_old`` and ``second_state``). During initialization the
registers shift through every stage while no read is made, so the read data still holds its
power-up value, and every slot of a lane whose two count bits read 2 or 3 leaves
initialization with b3_bad set. It stays set until the first window close, up to 2048 columns
later, and the selector declares a degrade of that copy after PERSIST sweeps. The
four-state simulator starts the read data unknown and takes the unknown condition as false, so
the runs from an unknown start pass. From the code, a core reset in traffic can leave b3_bad
set in the same way, from a count of 2 or 3 in a word read just before or during
initialization, but no run makes that case.

======================================= ======= =====================================================
Run and start                           Cycle   Seen, where the specification requires otherwise
======================================= ======= =====================================================
reset_min, Verilator seed 7             3,974   SEL_STATE of slot 131 reads ``0x2c4`` (sdef 1, scnt 3,
                                                hold-off 1), expected sdef 0 and hold-off 0
reset_random, Verilator seed 11         11,486  ring-out slot 574 carries ``8'h00`` without marks
                                                (the lost secondary), expected the selected primary
                                                ``8'h83`` with its SPE mark; slot 616 from 12,935
reset_random, two-state seeds 1, 3 to 5 9,404   select slots with a healthy secondary (561, 581 or
                                                582 first) carry the primary, expected the secondary
reset_min, two-state seeds 1 to 5       3,974   SEL_STATE of slot 131 as above, and of slot 384
                                                (pdef or sdef 1) for seeds 1, 3, 4 and 5
======================================= ======= =====================================================

In the tracker of ring-in the read data held ``0xfad`` in its count bits during initialization
for two-state seed 1 (counts 1, 3, 2, 2, 3 and 3 in lanes 0 to 5), and the indications of slot
group 21 then read b3_bad in lanes 1 to 5 and in no other field. On a scratch copy of the RTL in
which the second stage does not set b3_bad while initialization runs, reset_min and both orders
of reset_random passed from two-state seeds 1, 3, 4 and 5, which had all failed. The RTL was
then changed at the cause (commit d6817fa): the second stage sets b3_bad only in a pass that
made a slot update, whose parity memory read is real. That also covers a core reset in traffic.

``make bench-random`` on commit 5ac422c passed reset_random from seed 2 in both orders and
failed the other 13 runs, each first on one of the cases in the table above. On commit d6817fa
all 15 runs passed, and the sign-off bench check passed 15 of 15 items.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 38 38 12

   * - Run
     - Drives
     - Checks
     - Findings
   * - workload
     - 120 slots in modes 1 to 3 with drops, one ring-in slot broadcast to 22 tributary-out slots, slots 767 and 0 dropped to 0 and 767, healthy copies except that a third of the select slots lose their secondary from the start
     - every output byte for 32 columns at full load, with those slots carrying the primary at d = 2, and the figures
     - R3
   * - latency
     - a marker on ring-in, then squelch, add and continued slots, then a swap back to through
     - latency of through and continued slots, AIS-P on squelched slots, and on tributary-out until two columns after the initialization
     - R8
   * - tsi
     - one to one drops of 60 slots, one slot to 10, 767 to 0 and 0 to 767, ``drop_src`` of 768 and 1023, and a second map swapped in under traffic
     - tributary-out bytes and marks, the map change at one column start, the copy into the shadow page
     - R3, R9
   * - align
     - tributary-in 120 cycles ahead, offsets d = 0, 1, 20, 32, 63 and 64 at D = 10200, d = 64 and 65 at D = 10360, no secondary J1, and a primary J1 after the secondary's
     - aligned primary bytes and marks after the secondary fails, ALIGN_STATE (d and state) of each case, state 2 for a J1 that finds no valid primary stamp
     - R4, R6, V1 (a stamp not yet written)
   * - align_lead
     - tributary-in 25 cycles ahead, all 768 J1s in one column on each input, then new pointers that move the B3 checks of 18 groups into later columns, with B3_THRESHOLD 2, 3, 5, 8, 1 and 0 in turn; on 156 select slots in every lane, errors of one bit below and exactly at the threshold on each copy, single-bit errors at each bit position, and clean checks with a held BIP-8 of 00, FF, A5 or random; every case is checked twice, the second time 100 columns later after a second new pointer and under the same threshold
     - ALIGN_STATE of 32 slots (d = 1 or 2), B3 checks of most slots in one column, SEL_STATE (``sel``, ``pdef``, ``sdef``, ``pcnt``, ``scnt``) of every B3 case, a switch only where the secondary alone has two errored checks
     - R1, R2, S3
   * - selector
     - one frame and the next J1s with AIS-P, UNEQ-P and B3 errors on either copy, LOP on the secondary, an AIS-P gap shorter than the hold-off, the secondary down from the start, a forced secondary, positive and negative justifications on each copy at d = 1, 32 and 64, a positive justification that moves the selected primary's J1 from row column 89 to row column 3 of the next row (four columns, at d = 20 and 45), and two primary failures that end in columns 430 and 520, with TICK 5 and WTR 9; the cases stamp_aged, selected_out_of_range, moved_j1, b3_single, b3_twice and both_ais below; then, with the other slots back to through, WTR 2 and TICK 0 (which acts as 1), the rates case up to column 4,160, whose outputs are compared only around its events
     - the sweep column of slot 24 from SEL_STATE, switch windows, hold-off, wait-to-restore with a second primary failure, a wait-to-restore of 320 to 360 columns (the primary whose failure ended in column 430 returns at the common J1 of column 822, the one whose failure ended in column 520 does not), the aligned primary through every step, SEL_STATE and ALIGN_STATE, one step of d after the four-column move (state stepped), payload order across every step, and the return after wait-to-restore at the common J1 of two frame phases, with 783 SPE bytes between ring-out J1 marks and primary overhead bytes seen in ring-in SPE columns
     - R5, S1, S2, S4, S5, V1 to V5, V8
   * - regport
     - reads and writes over the whole register map, then a CONTROL write that swaps back while the copy of a swap runs, and one that a register port reset meets while it waits
     - reset values, widths, unmapped and read-only addresses, six slots of one CFG word, two writes to one address, ALIGN_STATE read across its J1, copy_busy after a swap request, swaps followed at once by table accesses, a swap during a table write; the CONTROL write during the copy acknowledged only after the copy and within 2,600 cycles and 4 ``rp_clk`` cycles, then a new swap, and the one behind a port reset taking effect without an acknowledge
     - R8
   * - resets
     - ``rst_n`` alone, ``rp_rst_n`` alone and both together, each in mid-traffic, with an access raised in the first ``rp_clk`` cycle after each release, the core reset alone released one cycle before a ring-in column start and the two together two cycles before one
     - outputs through and after each reset, register values after each reset, the acknowledge only once the core is ready, ring-out resuming at the first column start that the core can take
     - R8
   * - reset_min
     - resets of 4 ``clk`` and 3 ``rp_clk`` cycles together from a random start (seed 7), then a core reset in each ``clk`` cycle and a port reset in each ``rp_clk`` cycle of a register write, a port reset while a CFG write waits for the copy after a page swap, a core reset in each ``rp_clk`` cycle of a PERSIST read, a PERSIST write and a CFG_SHADOW read, then both together
     - the reset values of every register and of a sample of each table, each write either takes effect or is lost to the reset as the specification allows, the CFG write behind the copy completes without an acknowledge, an access acknowledged before a core reset returns the value before it, any other is acknowledged within its time after initialization and returns the value after it or takes effect, the port works after each reset, traffic throughout
     - R8, S6, V6
   * - input_errors
     - early (5 and 10 cycles) and late (3 and 5 cycles) column starts and a dropped valid cycle on ring-in and on tributary-in, a ring-in column start one cycle early, the add column start moved for three columns, and one extra add column start, with select slots in groups 0 to 18 and primary-selected slots in groups 84 to 123, all of them dropping a ring-in slot, drops from ring-in slots 740, 749, 750 and 767 (the last two words of a page), and the late tributary-in start in row column 4 with a J1 in every lane of group 0; then, with PERSIST 1, a tributary-in column cut after 64 slot groups while one primary-selected slot with a healthy secondary sits in every group; then, with PERSIST 7, six ring-in column starts one cycle early in the sweep columns of slot group 114, each with a SEL_STATE read, while slot 687 waits for its next J1 to take the forced primary and its secondary is in AIS-P for six sweeps (early_read case); then, with PERSIST 1, five slots of groups 0 to 2 forced to a copy in AIS-P and a ring-in column start one cycle early at a sweep column of groups 0 to 15 (forced_moved case)
     - RI_ERRORS 5, TI_ERRORS 4 and then 5, AD_ERRORS 5, mode 3 and no drop in the first three groups after each moved ring-in start, AIS-P on every select slot for ten in-step columns after each moved ring-in start (settle case) and on primary-selected slots while tributary-in is out of step, tributary-out exact across every move, including the words that a cut column leaves and word 30 after the start one cycle early (page case), through and primary bytes and J1 marks after, no false selection change from the B3 checks after the moves, STATUS, the slots that leave the primary after the long move against the sweep schedule, SEL_STATE of five of them, slot 687 on its secondary after the reads, and the forced copies in SEL_STATE and on ring-out after the last move
     - R7, V10, V11
   * - reset_random
     - a random start (seed 11), the core reset alone and then the port reset alone, with every bus idle until the reset values have been read, a CFG write and a page swap made; then traffic with select slots whose secondary is down from the start, ring-in lost for about 12 columns, and its column start stuck high
     - ``rp_ack`` low after the resets, the reset values, every output through initialization and the squelch after it, mode 3 in slot groups 0 to 2 of the first ring-in column (exactly 18 bytes required), the aligned primary at d = 2 and the drops, and with ring-in idle, lost and stuck: STATUS, a CFG write and read, ALIGN_STATE and SEL_STATE, a swap and the CFG reads behind it, each within its acknowledge time
     - R8, V7
   * - column_starts
     - six core resets with ring-in idle, each followed by the first ring-in column start 319, 320, 321, 322, 323 or 481 cycles after the release; from the last lock, tributary-in 30 cycles ahead, cut at cycles 79, 159, 119 and 39 of columns 34, 40, 46 and 52 and put back in phase by a start at cycle 156 five columns after each of the first three, with slot groups 35, 99, 67 and 3 forced to the primary at d = 4; then tributary-in cut at cycle 80 of column 57 around the ring-in J1 of slot 558, forced to the primary at d = 4
     - mode 3 in slot groups 0 to 2 of each first lock (18 bytes each), the six primary bytes of each of those four groups read back from its cut column, ALIGN_STATE of slot 558 after that J1 (d = 4, aligned) and its primary at d = 4 on ring-out after it, every output byte throughout
     - none

The workload run prints ``FIGURE ring_out_bytes_per_column``, ``FIGURE
trib_out_bytes_per_column`` (768 each when every byte matches) and ``FIGURE
through_latency_cycles``. Every run prints ``FIGURE cycles``.

Findings R10 to R14 concern the clock tree, the layout and sign-off timing, and are not checked
by the testbench. R8's four-state check is the bench's own runs in the four-state simulator,
where an unknown output byte fails the comparison.

Forced selections after a moved start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A moved ring-in start gives slot groups 0 to 2 of its column mode 3 with no drop for one pass,
but their slots keep their own ``sel_cmd`` in the sweep of that pass. The forced_moved case at
the end of input_errors sets PERSIST 1, with HOLDOFF still 0, and forces slots 0, 1, 7 and 13 to
the secondary and slot 15 to the primary. Each forced copy then goes into AIS-P for good while
the other copy is healthy (the secondary of slot 15 comes back from its loss of pointer at the
same time), so the rules without the command would leave the forced copy at once. The ring-in
start of the first sweep column of groups 0 to 15 that comes at least 11 columns later is
moved one cycle early, so that the windows of that sweep hold the failures throughout. The sweep
columns follow the column offset that fits the primary failures after the long tributary-in
move. Two columns after the move SEL_STATE of each slot must read the forced copy with
``pending`` clear, and once the squelch of the move has ended ring-out must carry the forced
copy, which is AIS-P in every case.

A CFG read that a waiting register access displaces gives one group the same mode 3 word
(interface, Requests that meet), but no run reaches it. The read lost must belong to a group
that passes in a sweep column of its band, and the port places the start of the wait only
within the 64-cycle acknowledge time. A run would have to try each cycle of that time, at one
sweep column of band 0 a try, which is about 60 tries and 77,000 cycles.

Table reads during an evaluation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The selector evaluates slot group 114 from cycle 154 of its sweep column and stores the result
in cycle 159, the next idle cycle. A ring-in column start one cycle early makes cycle 159 a
valid cycle, so the result is stored four cycles later, and a SEL_STATE read can take the free
cycle of that evaluation and replace the selector's read data in between. The specification
still requires the result of the evaluation itself. The early_read case at the end of
input_errors sets PERSIST 7 and puts slot 687 (word 1 of group 114), which is on its secondary,
in mode 1 with ``sel_cmd`` 2. Its switch to the primary then waits for its next J1, which comes
after the end of the run. An AIS-P gap fails the secondary in six sweeps, one too few to declare
the defect. In each of those six sweep columns the ring-in start comes one cycle early and
SEL_STATE of slot 504 is read. Slot 504 has its secondary down since reset, so a switch-at-once
flag derived from its word would make the switch of slot 687 at once, and no later sweep would
undo it. Ring-out must carry the secondary of slot 687 once the squelch of the last start has
ended, and SEL_STATE must read the pending switch without a defect.

The sweep columns of group 114 follow the one column offset that fits the primary failures after
the long tributary-in move, and the run fails when no single offset fits. The bench cannot place
a read to a ``clk`` cycle, so it picks the ``rp_clk`` edge that samples the request 18.2 to 28.6
``clk`` cycles (one ``rp_clk`` period) ahead of the moved start. It takes the ``clk`` period
from its own edges, because the simulator's 1 ps resolution makes the half period 0.482 ns. By
the unit designs of the register port and the selector, the read is issued in the cycle after
the 19th ``clk`` edge from the first one that sees the request, or in the next free cycle, so
it meets the free cycle of group 114 for leads between 21 and 26 cycles. The phase between the
clocks moves on by 3.1 cycles from one start to the next. In run ``so_fn`` on commit 53583f8
the six starts, in columns 262 to 302, had leads of 23.0, 26.1, 18.8, 21.8, 24.9 and 28.0
cycles. A scratch copy of that bench that printed the selector's table reads saw the read in the
free cycle of group 114 at the first, fourth and fifth start. The input_errors run of 53583f8
also passed in the four-state simulator, with the same leads. The other runs were not run there
on this commit.

Column starts and the first lock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The column_starts run places column starts at exact phases against the block's own schedules.
Its columns are counted from the last first lock.

================= ==================================================================================
Case              Drives and checks
================= ==================================================================================
first_lock_phases The ring-in schedule counter runs free from the core reset until the first column
                  start. A first start that reaches S1 in that counter's cycle 0, which comes
                  64 + 160k cycles after the edge that ends initialization, falls where the
                  read-ahead of the configuration expects a column start anyway. Six core resets
                  with ring-in idle are each followed by a first column start 319, 320, 321, 322,
                  323 or 481 cycles after the release of ``rst_n``, of which 321 and 481 are at
                  that phase. Slot groups 0 to 2 of each first column must carry AIS-P, 18 bytes
                  each.
cut_words         Word w of a tributary-in column is complete with slot group 32w + 31 in cycle
                  40w + 38. A start in the idle cycle 40w + 39 brings the next column's bytes one
                  cycle earlier than those of the next word would have come, and the write of word w
                  waits until its last edge when ring-in reads take the four cycles after that idle
                  cycle, that is when tributary-in leads ring-in by a multiple of five cycles.
                  Tributary-in starts 30 cycles ahead and is cut at cycles 79, 159, 119 and 39 of
                  columns 34, 40, 46 and 52, and an early start at cycle 156 five columns after each
                  of the first three puts the lead back to a multiple of five. Slot groups 35, 99,
                  67 and 3, byte 3 of the word that each start follows, are forced to the primary at
                  d = 4 and read their cut column four columns later. The model counts the primary
                  bytes of that pass that match the cut column, and each group must have all six.
j1_out_of_step    Slot 558 (slot group 93) is forced to the primary at d = 4. Its primary takes a
                  new pointer in tributary-in column 54 and its secondary in ring-in column 56, 162
                  cycles after tributary-in column 57 was cut at cycle 80 (64 groups, 320 cycles out
                  of step). That J1 is no measurement, so ALIGN_STATE must read d = 4 aligned after
                  it, and ring-out must carry the primary at d = 4 to the end of the run, past the
                  reads at tributary-in row column 0 where a step up would take effect.
================= ==================================================================================

Cases of the specification review
---------------------------------

The findings of the second review that changed the specification each have a case of their
own. The selector cases use slot groups of their own in every lane, with the primary's J1 in
column 7 (column 100 for two groups of the rates case). Tributary-in leads ring-in by 120
cycles there, so the groups below 32 see a phase of +120 cycles.

===================== ============ ======= ===================================================================
Case                  Run          Finding Drives and checks
===================== ============ ======= ===================================================================
stamp_aged            selector     V1      a secondary J1 in column 150 finds the primary stamp 143 columns
                                           old; ALIGN_STATE must read not aligned at d = 2, and the switch
                                           after a B3 degrade of the secondary must read the primary at d = 2
selected_out_of_range selector     V2      a primary selected at d = 20, then a secondary J1 64 columns after
                                           the primary's (D = 10,360 cycles); d stays 20 on ring-out and in
                                           ALIGN_STATE, state not aligned
moved_j1              selector     V4      a return to the primary pending when the secondary's J1 moves from
                                           column 822 to 818; no switch at that J1, ALIGN_STATE d = 1
both_ais              selector     V5      the secondary in AIS-P for good, the selected primary in AIS-P for
                                           60 columns; AIS-P on ring-out exactly in the passes after the
                                           sweeps whose window had no SPE mark, FF bytes with the regenerated
                                           marks before and after them, no switch
b3_single             selector     V8      one errored B3 check (3 bits at threshold 2) of the secondary; no
                                           degrade, return to the primary at the common J1
b3_twice              selector     V8      errored checks of the secondary in columns 102 and 290; switch at
                                           the hold-off after the second
rates                 selector     V8      errored checks of the primary on four groups: one in each of the
                                           first two 2048-column windows (no switch), two in the first
                                           window (a switch at the hold-off after the second, the degrade
                                           cleared at the end of the next window and the return at the
                                           common J1 after wait-to-restore), two in the first and one in
                                           the second (the degrade kept), and three in the first (the count
                                           held at 3, cleared after the next window), with SEL_STATE in each
                                           window
settle                input_errors V10     AIS-P on every select slot from each moved ring-in start (5 early,
                                           1 early, 3 late) until the tenth in-step column start
page                  input_errors V11     tributary-out 8 cycles behind the ring-in column that reads the
                                           page, with drops from slots 740, 749, 750 and 767 across the cut
                                           column and the start one cycle early; the long tributary-in move
                                           comes back in step inside row column 2
first_lock            reset_random V7      ring-in locks for the first time long after initialization; slot
                                           groups 0 to 2 of that column carry mode 3 (AIS-P, no drop), exactly
                                           18 bytes required
===================== ============ ======= ===================================================================

The cases of V1, V2 and V4 were also run on copies of the RTL with the fix taken out (a J1
with a stale stamp ignored, d set to 2 whatever the selection, and head_aligned taken from the
state alone). The selector run failed on each copy, on the slots of the case, and on the first
copy also on those of b3_twice, whose new pointer finds an aged stamp as well (see Results).

Results
-------

The sign-off command's bench check (``signoff run signoff/riesa_dni.toml --only bench``) ran the
eleven runs on commit 5ac422c in Verilator. The two runs from a random start failed on that
RTL (see Random start) and pass since commit d6817fa. The runs take 987,299 cycles and
33.9 s of simulation together.

============== ======== ======== ============================================
Run            Cycles   CPU (s)  Result
============== ======== ======== ============================================
workload       25,270   1.0      pass
latency        14,000   0.6      pass
tsi            22,613   0.9      pass
align          21,040   0.8      pass
align_lead     68,880   2.9      pass
selector       670,009  21.9     pass
regport        23,600   0.9      pass
resets         17,520   0.7      pass
reset_min      67,760   2.3      fail from random seed 7: two SEL_STATE reads
input_errors   39,917   1.6      pass
reset_random   16,690   0.5      fail from random seed 11: 17 ring-out bytes
============== ======== ======== ============================================

The sign-off command's function checks on commit 53583f8 (run ``so_fn`` below) passed every run.
Only input_errors changed, to 51,111 cycles and 1.8 s with the early_read case, and the eleven
runs took 998,493 cycles and 33.6 s of simulation together (selector 22.5 s). The bench has
twelve runs since the RTL mends of commit 277e002: column_starts (12,456 cycles) was added, the
forced_moved case adds 5,119 cycles to input_errors (56,230 in all), and the selector run keeps
its 670,009 cycles, because its SEL_STATE reads fall in a wait. On commit dd88587 the twelve
runs take 1,016,068 cycles and 30.6 s of simulation together, and selector, input_errors and
column_starts fail with the RTL of d6817fa (run record "Five RTL mends at moved column
starts, the first lock and the selection timing").

The workload run gives 768 ring-out and 768 tributary-out bytes per column and a through latency
of 5 cycles. The selector run counts 864 select bytes that the primary AIS-P flag had to
squelch, all squelched, and reset_random the 18 bytes of the first ring-in column in mode 3. In
regport the CONTROL write made during the copy was acknowledged 1,349 cycles after its request.

All eleven runs also passed on 5ac422c in the four-state simulator from an unknown start, and
with the random-start arguments taken out, in Verilator from a zero start (run ``so_measure``
below). ``make xprop`` passed on the same commit, with no unknown control output after
initialization in its 3,456 cycles.

The select slots are squelched after every ring-in move of the input_errors run for ten columns
and carry their selected copy again after it. The tributary-in moves at cycles 8345 and 23230
fall inside the squelch of a ring-in move, so the bench requires no bytes of their own there.
The six starts one cycle early of the early_read case come eight columns apart, so each squelch
but the last is cut short by the next start. The cycle of each move is the bench cycle, and the
other figures are cycles counted from it. The rows from cycle 42156 on come from run ``so_fn``
on commit 53583f8, and the rows before them are the same in that run.

========================= ===== == ========= ========== ==============
Move                      Cycle n  Required  Squelched  Last squelched
========================= ===== == ========= ========== ==============
ring-in, 5 cycles early   7595  4  378       378        1593
tributary-in, 10 early    8345  8  0         0
ring-in, 1 cycle early    11594 0  378       378        1593
ring-in, 3 cycles late    21837 3  1018      1018       1598
tributary-in, 5 late      23230 4  0         0
tributary-in, 80 early    37070 64 62        62         318
ring-in, 1 cycle early    42156 0  1331      1331       1278
ring-in, 1 cycle early    43435 0  1331      1331       1278
ring-in, 1 cycle early    44714 0  1331      1331       1278
ring-in, 1 cycle early    45993 0  1331      1331       1278
ring-in, 1 cycle early    47272 0  1331      1331       1278
ring-in, 1 cycle early    48551 0  1665      1665       1598
========================= ===== == ========= ========== ==============

After the long tributary-in move 70 of the 128 slots of the sweep case left the primary. Offset 1
fits with 69 failures required, none missing and none unexpected, and every other offset misses
11 to 58 of its required failures. The move is made in row column 0 again, so the registers come
back in step inside row column 2. The groups that pass before that keep their old just2 flag, as
the specification now states (Circulating registers), and the regenerated marks follow it.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

Coverage and mutants need every run to pass with no mutant, so they were measured on scratch
copies of commits b88b5d0 and 5ac422c whose ``design.json`` runs reset_min and reset_random
without the random-start arguments (run ``so_measure`` on each, ``signoff run ... --only
bench,coverage,mutants``). The committed bench keeps those arguments. Once the RTL was
corrected (commit d6817fa), the whole sign-off run of the release layout measured them with the
random-start arguments in place: 99.83% of lines (1,203 of 1,205), 99.04% of branches (515 of
520), and 27 of 30 mutants (19 of 20 in control logic), with the same four survivors. Run
``so_fn`` (``signoff run signoff/riesa_dni.toml --only bench,coverage,mutants -j 3``) measured
them again on commit 53583f8, with the same draw of mutants and the random-start arguments in
place, after the early_read case had been added.

============================== ========================== ========================== ========================== ==========================
Figure                         Last release (9361e7d)     Merge (b88b5d0)            Bench of 5ac422c           Early reads (53583f8)
============================== ========================== ========================== ========================== ==========================
lines covered                  99.7%                      99.67% (1,200 of 1,204)    99.83% (1,202 of 1,204)    99.83% (1,203 of 1,205)
branches covered               98.8%                      98.65% (513 of 520)        99.04% (515 of 520)        99.04% (515 of 520)
mutants caught, all modules    27 of 30                   27 of 30                   27 of 30                   27 of 30
mutants caught, control logic  19 of 20                   19 of 20                   19 of 20                   20 of 20
============================== ========================== ========================== ========================== ==========================

The simulation of the eleven runs took 37.3 s in the run ``so_measure`` on 5ac422c, and 33.6 s
in run ``so_fn`` on 53583f8, whose input_errors run is 11,194 cycles longer. The release run of
release 1.1 (commit 188f22e, the bench of 53583f8) gave the figures of the last column again,
with 34.9 s of simulation on a loaded machine. The whole sign-off run of commit 23de431, with
the twelve runs, measured 99.84% of lines (1,223 of 1,225), 99.06% of branches (525 of 530) and
27 of 30 mutants (20 of 20 in control logic), in 34.3 s of simulation. The whole sign-off run of
commit ef666b4, whose RTL declares the rings as packed arrays (commit fa36b7b), measured the
same lines and branches and 26 of 30 mutants (20 of 20 in control logic), in 19.4 s of
simulation (selector 12.2 s). The merge
brought more branches than the last release had and fell to 98.65% of them, and the new CONTROL
writes of regport reach the register bridge's wait for the copy (``register_bridge.sv`` line
184) and a register port reset during it (line 180). The five branches left in the run of
commit ef666b4 are two case defaults that no state code reaches (``config_table.sv`` line 251,
``register_bridge.sv`` line 202), the selector's zero tick (``service_selector.sv`` line 449),
which never arrives because the register bridge passes a TICK of 0 on as 1, and a tributary-in
take that meets the pop of its own queue entry (lines 401 and 402), which needs the take in the
very cycle of that pop.

Four mutants survive in the run of commit ef666b4: the three of the last release and mutant 29.
By a reading of the RTL, none of them changes what the ports show; no proof was run:

* Mutant 13 enables the SEL memory in every cycle (``sram_256x64.sv`` line 10). It only adds
  reads in cycles that the selector leaves idle. Each read that the selector uses is taken into
  its read register in the next cycle, before a later read can replace it, and no write is
  added because the write enable still comes only with an access.
* Mutant 14 loads the port's read data in every cycle of the synchronized ``done``, not only
  at the rising acknowledge (``register_port.sv`` line 65). It takes the same value again,
  because the core holds its result from the end of an access until it executes the next one,
  and the next request cannot come before ``rp_ack`` has fallen.
* Mutant 20 (numbered 19 in the earlier runs) leaves the HIST3 read enable and the first
  stage of the alignment state pipeline out of the core reset (``delay_align.sv`` line 211).
  They differ only in the first cycle of a core reset, where they can make one HIST3 read. The
  stage after them is reset, so the state after the reset is the same.
* Mutant 29 inverts one bit of the ring-in tracker's circulating register
  (``input_tracker.sv`` line 418, ``u_ri_tracker.g_lane[3].stage[1386]``), the ``ff_nomark``
  flag of stage 63 of lane 3. That flag only splits a window without SPE marks into an AIS-P
  and a loss-of-pointer indication (``head_ind``), and the selector reads the two only together
  (``service_selector.sv`` lines 108 and 252: any of the four indications, or either of the two),
  so no output depends on the flag. No test can catch this mutant; the flag's 1,536 flip-flops
  in the two trackers are kept state that no output reads.

Mutant 95 loads the selector's switch-at-once flags of the second word of a group in every
cycle instead of in its evaluation step (``service_selector.sv`` line 528, ``result_once``). The
flags are stored five cycles after the group was taken from the queue, and in the fixed valid
pattern that cycle is always idle, so the stored value is the same. It survived up to the last
release and is caught by the early_read case of input_errors (see Table reads during an
evaluation). With the mutant, the read of slot 504 in the free cycle of group 114 leaves a flag
derived from that word in the result, and slot 687 takes the forced primary at once instead of
at its next J1. Run ``so_fn`` failed input_errors on the mutant with six ring-out bytes of slot
687, one in each column from column 313, where the squelch of the last start ends, to the end
of the run::

    MISMATCH ring-out cycle 50298 column 313 slot 687: seen ac spe 1 j1 0, expected 96/10(m3ff p2 s1); secondary 25a, primary 2b2/3ff at d 2, state 2, selection 1
    6 output mismatches, 0 other errors
    BENCH FAIL

The first version of the case (commit e864c8b) left slot 687 on its secondary with no command.
It failed on a scratch copy of the RTL whose line 528 loads the new selections as well as the
flags in every cycle, but the sign-off command's mutant loads only the flags, and a switch at
once to the selection already in use changes nothing. Run ``so_fn`` on e864c8b therefore kept
mutant 95 as a survivor (27 of 30, 19 of 20). The forced switch of commit 53583f8 gives the flag
a selection to act on.

Results of the review's RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ten runs were run in Verilator (``-O2``) with the bench at commit 7d07c22 on the RTL at
commit 8f9fcdf, one after another while other jobs shared the machine. The four-state
simulator was not run on this version. The RTL before the specification review (commit
4502462) was run with the bench at commit 746b480, in which the rates case was a run of its
own (b3_rate) with three of its four groups, other slot groups and a wait-to-restore of 2 ticks
from the start. Commits c8f15ba and 7d07c22 moved it into the selector run, to keep the runs
under 40 s, and added the fourth group. They were not run on 4502462.

============== ========= ======== ======= =======
Run            Cycles    CPU (s)  8f9fcdf 4502462
============== ========= ======== ======= =======
workload       25,270    0.9      pass    fail
latency        14,320    0.6      pass    fail
tsi            22,789    0.9      pass    fail
align          21,040    0.8      pass    fail
align_lead     68,880    2.4      pass    fail
selector       670,009   24.1     pass    fail
regport        16,880    0.6      pass    fail
resets         18,320    0.6      pass    fail
reset_min      56,240    2.2      pass    fail
input_errors   39,917    1.6      pass    fail
============== ========= ======== ======= =======

The runs take 953,665 cycles and 34.7 s of CPU together. The selector run alone takes 20 to
25 s, because a B3 degrade can only clear at the end of the second 2048-column window. The
workload run gives 768 ring-out and 768 tributary-out bytes per column and a through latency
of 5 cycles. On the RTL before the review every run fails on its first tributary-out column,
whose flags that RTL still delayed by 168 cycles from the lock. The new cases fail there on
their own slots, and the fixes of V1, V2 and V4, which that RTL already had, were taken out of
copies of 8f9fcdf instead and run with the bench at commit 746b480.

===================== ======================================================================
Case                  Without the fix
===================== ======================================================================
stamp_aged            copy without the not-aligned state for a stale stamp: ALIGN_STATE reads
                      d 5 state 1, and ring-out carries the primary at d = 5 after the switch
                      (1,643 bytes of group 16)
selected_out_of_range copy with d set to 2 whatever the selection: ring-out carries the primary at
                      d = 2 from column 882 on (317 bytes of group 17), ALIGN_STATE d 2
moved_j1              copy with head_aligned taken from the state alone: the return is made at
                      the moved J1 in column 818 (693 bytes of group 18)
both_ais              4502462: FF bytes with regenerated SPE marks where AIS-P is required (288
                      bytes of group 41, and 144 in each of groups 8, 9, 14 and 15, whose primary
                      goes into AIS-P before it is left)
b3_single             4502462: a switch to the primary after the one errored check (4,132 bytes
                      of group 5), SEL_STATE sdef 1
b3_twice              4502462: the switch comes after the first errored check (4,805 bytes of
                      group 19)
rates                 4502462: a switch after the one errored check of the case below the rate,
                      and the degrade of the two other cases cleared by their next clean check
                      instead of at the end of a window (12 SEL_STATE reads wrong)
settle                4502462: select bytes sent 21, 3 and 16 cycles after the three moved
                      ring-in starts
page                  4502462: tributary-out flags 168 cycles behind the reading column around
                      every move, and drops from slots 750 and 767 lost after the start one
                      cycle early (tributary-out slots 428 and 429 carry the entries of the
                      column two before, which the page still held)
===================== ======================================================================

The long tributary-in move comes back in step inside row column 2 and passes on both RTL
versions, so the regenerated SPE mark that V11 describes did not show with this placement of
the select slots.

The sign-off command's bench, coverage and mutants checks passed on commit 7d07c22 with the
RTL at 8f9fcdf (``signoff run signoff/riesa_dni.toml --only bench,coverage,mutants -j 3``, no
other check)::

    PASS  coverage     3 of 3 items passed, 220 s
    PASS  bench        14 of 14 items passed, 221 s
    PASS  mutants      2 of 2 items passed, 1731 s

It measured 34.4 s of simulation for the ten runs. 27 of the 30 mutants over all modules and 19
of the 20 in control logic are caught, as before the review, with the same four survivors.
Lines are covered to 99.66% (1,178 of 1,182) and branches to 98.62% (500 of 507), against
99.65% and 98.77% before. The branch figure fell because the RTL of the review adds
``pop_ais`` at ``service_selector.sv`` line 368, whose bypass arm, like ``pop_primary`` on the
line above it, needs a tributary-in take in the very cycle in which its own group is
evaluated. By the selector's unit design that can only follow a queue restart with
tributary-in a few cycles behind ring-in, which no run drives. The count held at 3 errored
checks is covered by the rates case. The TICK 0 arm of ``tick_last`` stays uncovered,
although the selector run ends with TICK 0.

Results of the first bench version
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ten runs were run on the RTL at commit 5ad8040 in Verilator (``-O2``) and in the four-state
simulator, with the same output in each.

============== ======== ======== ======
Run            Cycles   CPU (s)  Result
============== ======== ======== ======
workload       25,270   0.7      pass
latency        14,320   0.4      pass
tsi            22,789   0.6      pass
align          21,040   0.6      pass
align_lead     52,880   1.4      pass
selector       148,163  3.9      pass
regport        16,880   0.5      pass
resets         18,320   0.5      pass
reset_min      54,480   1.4      pass
input_errors   41,518   1.2      pass
============== ======== ======== ======

The runs take 415,660 cycles and 11.2 s of CPU together in Verilator. The workload run gives
768 ring-out and 768 tributary-out bytes per column and a through latency of 5 cycles.

The select slots are squelched after every move of the input_errors run, over the whole window
in which the registers must be out of step, and carry their selected copy again at about 5n
cycles. The cycle of each move is the bench cycle, and the other figures are cycles counted
from it.

========================= ===== == ========= ========== ============== =================
Move                      Cycle n  Required  Squelched  Last squelched First select byte
========================= ===== == ========= ========== ============== =================
ring-in, 5 cycles early   7595  4  3 to 12   16 of 16   18             21
tributary-in, 10 early    8345  8  1 to 30   7 of 7     36             40
ring-in, 3 cycles late    21838 3  3 to 7    8 of 8     13             16
tributary-in, 5 late      23230 4  1 to 10   10 of 10   19             20
tributary-in, 80 early    38670 64 1 to 310  62 of 62   318            319
========================= ===== == ========= ========== ============== =================

After the last move 64 of the 128 slots of the sweep case left the primary. Offset 1 fits with
64 failures required, none missing and none unexpected, and every other offset misses 13 to 49
of its required failures.

Each mutant of the sign-off command's last draw was run against this bench, on the mutated
design that the command had written, and counts as caught when a run fails. 26 of the 30
mutants over all modules are caught (23 before), and 18 of the 20 in control logic (15 before).
The new checks catch a tributary-in tracker taken as in step at the take, a stuck bit in the B3
error count of tributary-in lane 0 and a stuck bit in the held BIP-8 of tributary-in lane 3
(all three survived before), a stuck bit in the selector's tick counter, and a wrong in-step
flag of the tributary-in tracker at a column start. Four mutants of the first set survive (in
the core reset synchronizer, the enable of the SEL memory, the read data of the register port
and a reset in the alignment lanes), and two of the second (in the selector's evaluation
pipeline and the register bridge). The sign-off command itself was not run on this version.

Two of those six are caught by later checks in the resets and reset_min runs:

* With the first stage of the core reset synchronizer stuck at 1, the core leaves reset one
  cycle early and takes a ring-in column start driven in the first cycle after the release.
  The resets run fails on ring-out, which carries valid cycles from that column start (cycle
  5525) instead of from the next one (cycle 5685).
* With the bridge taking the command fields in every cycle instead of at the request, a CFG
  write that waits for the copy turns into a read of slot 0 when a port reset clears the port's
  registers. The reset_min run fails when slot 600 of the shadow page reads 0.

Three of them change nothing that the ports show:

* The SEL memory enabled in every cycle only adds reads in cycles that the selector leaves
  idle. Each read that the selector uses is taken into its read register in the next cycle,
  before a later read can replace it, and no write is added because the write enable still
  comes only with an access.
* The port's read data loaded in every cycle of the synchronized ``done``, not only at the
  rising acknowledge, takes the same value again. The core holds its result from the end of an
  access until it executes the next one, and the next request cannot come before ``rp_ack``
  has fallen.
* The read enable of HIST3 and the first stage of the alignment state pipeline, left out of
  the core reset, differ only in the first cycle of a core reset, where they can make one
  HIST3 read. The stage after them is reset, so the state after the reset is the same.

One stays open. The selector's result for the second word of a group is loaded in every
cycle instead of in its evaluation step. It is stored five cycles after the group was taken
from the queue, and in the fixed valid pattern that cycle is always idle, so the stored value
is the same. It differs only when a moved ring-in column start postpones that idle cycle while
a SEL_STATE read has replaced the read data in the free cycle of the same evaluation. The
selection can then be wrong for up to three slots until the next sweep. The specification defines
the selection in that case, but the register read cannot be placed to the ``clk`` cycle from
the port, so no run reaches it.

The resets and reset_min runs were changed after the results above and were run again in
Verilator alone, on the design with the mutants built in and none selected. resets takes
18,320 cycles and about 0.3 s of CPU, and reset_min 56,240 cycles and about 0.6 s. The
four-state simulator was not run on them.

The sign-off command's bench, coverage and mutants checks then passed on this version of the
bench (``signoff run ... --only bench,coverage,mutants``, same draw of mutants): 27 of the 30
mutants over all modules and 19 of the 20 in control logic are caught, with 99.7% of lines and
98.8% of branches covered. The three mutants without an effect at the ports and the open one in
the selector are its survivors.

The earlier version of the input_errors run placed its select slots in groups 0 to 2 only. Those
cycles were then checked loosely, so no squelch could be counted and the run failed, also on this
RTL. With the slots moved past those groups and the windows checked exactly, the run passes. The
bench was also run once with the required ring-in window stretched 18 cycles, and it then failed
on the first select bytes past the real out-of-step time (for example slot 107 at cycle 7621, 21
cycles after the early start, which carried its selected copy).

The long tributary-in move was first placed in row column 0, so that the registers came back in
step in row column 2. The block then regenerated an SPE mark in row column 2 for the aligned
primary of the seven slot groups that pass while one or two correcting shifts remain (groups
121 to 127 after a move of 64 shifts, 57 to 63 after one of 48), although the specification
freezes their update until the error is zero. That version made the move in row column 10.

Register port without ring-in
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench of commit 30ec2a0 was run in Verilator (``-O2``) on the RTL before the register port
change (commit 4502462) and after it (commit 345aef2).

============== ========= ========= =========================================================
Run            Before    After     Failures before
============== ========= ========= =========================================================
reset_min      fail      pass      after each core reset the acknowledge waited for the second
                                   ring-in column start, up to 332 ns after initialization
                                   against 55 ns allowed, and a read acknowledged after a core
                                   reset returned the value that the reset had cleared
                                   (PERSIST 6, CFG slot 600)
reset_random   fail      fail      no acknowledge with the buses idle from reset, and none for
                                   a CFG access or a swap with the ring-in column start stuck
other nine     pass      pass
============== ========= ========= =========================================================

With ring-in lost after lock, the accesses of reset_random pass on both versions, because the
ring-in schedule runs on and the port was already served after lock.

After the change the acknowledge times of reset_random, from the later of the request and the
end of initialization to the rise of ``rp_ack``, were these. They come from a run in the
simulator's two-state mode from seed 11, with a scratch copy of the bench that prints each time.

================================ ============== ============== ============== ==========
Access                           Buses idle     Ring-in lost   Column start   Limit
                                 from reset     after lock     stuck high
================================ ============== ============== ============== ==========
STATUS                           30 ns          30 ns          30 ns          55.4 ns
CONTROL write (swap)             30 ns          30 ns          30 ns          55.4 ns
ALIGN_STATE or SEL_STATE read    50 ns          50 ns          60 ns          86.3 ns
CFG write or read                50 ns          50 ns          60 ns          101.7 ns
CFG read behind the swap         450 ns         1,240 ns       2,190 ns       2,547.7 ns
================================ ============== ============== ============== ==========

After the change reset_random still fails on 18 bytes. When ring-in first locks after
initialization has ended, ring-out carries AIS-P in slot groups 0 to 2 (slots 0 to 17) of the
first ring-in column, which are in mode 0. The specification treats those groups as mode 3 only
after a moved column start, and the configuration table holds the zero word of initialization
until the first traffic read. The RTL before the change does the same, and the other runs never
showed it because their ring-in locks during initialization. The specification has since
adopted this behaviour (Ring-out), and the model now requires exactly those 18 bytes.

The sign-off command's bench check on the bench of commit 30ec2a0 with the RTL of commit 345aef2
(``signoff run ... --only bench``) passed 10 of the 11 runs, failed reset_random on those 18
bytes, and took 17.3 s of simulation in all. reset_min took 67,760 cycles and 2.4 s, and
reset_random 16,690 cycles and 0.5 s. The coverage check stops at the failing run, so it gave no
figure. ``make bench-random`` from five seeds passed reset_min every time and failed
reset_random on the same 18 bytes and nothing else in both orders. Mutants were not run on this
version.

The random start was also tried on a scratch copy of that RTL whose initialization sweeps only
page 0 of CFG. From a zero start in the simulator's two-state mode, reset_random showed nothing
but the same 18 bytes. From a random start (seed 11) it failed on the reset values of the shadow
page and on 28,785 output bytes. reset_min found the copy from both starts, from a zero start
through the CFG read around a core reset, which reads back the value that the reset had to clear.

