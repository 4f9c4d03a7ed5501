Drop TSI
~~~~~~~~

``drop_tsi`` writes every ring-in column into one page of the six TSI memories and reads
tributary-out from the page of the column before. It contains the write staging, the read
schedule and the tributary-out schedule flags, which the six lanes share. Each lane
(``u_lane0`` to ``u_lane5``, module ``tsi_lane``) owns one ``sram_64x256`` (``u_tsi``), the
address computation for its tributary-out slots, the entry select and its byte of the
output register. The six memories are written with the same words in the same cycles.

Cycles are counted from the S1 cycle. A byte in S1 in cycle t was loaded at edge t, and
the register that a later stage loads at edge t+k holds it in cycle t+k. The tributary-out
register is loaded at edge t+7 for the slot group in S1 in cycle t, with the entry that the
group reads from the page of the column before, so a ring-in byte in S1 in cycle t leaves at
edge t+167 in steady operation.

Write staging
^^^^^^^^^^^^^

At the end of each S1 cycle the six ring-in entries ``{byte, spe, j1}`` are loaded into the
stage, together with the position of the group's first slot. For slot group c this is word
``6c / 25`` and entry ``6c mod 25``, taken from ``ri_s1_grp`` and kept as a one-hot start
vector that is zero in an idle cycle. Lane L of the stage belongs to entry
``(start + L) mod 25``. A lane whose number is greater than its entry has wrapped into the
next word.

The assembly register holds 25 entries and loads each entry that a staged lane names. A
group closes a word when it fills entry 24 (start entry 19 or more), or when it is the last
valid cycle of a locked column (S1 cycle 158, slot group 127), which ends word 30 at entry
17. When a group closes a word, the write word register takes the group's own lanes from
the stage and every other entry from the assembly register. At the same edge the wrapped
lanes overwrite the first entries of the assembly register. Entries 18 to 24 of word 30
hold stale entries and are never read.

The page of a column is a register that toggles at every ``ri_s1_col``, so consecutive
columns, a restarted one included, use opposite pages. A closed word is written to address
``{page, word}`` of the column that it came from.

Write slots
^^^^^^^^^^^

Every macro input comes from a register loaded in the cycle before the macro edge. In a
cycle whose read stage holds a valid S1 cycle of a group with at least one ``drop_en`` set,
the lanes load a read. In the other cycles, at least the 32 idle cycles of a column, they
load the pending write, if there is one. The six ``drop_en`` bits are registered at t+1 beside
the lanes' own copies, and their OR joins the read valid flag at t+2. A word can be issued in the
cycle in which its closing group is in the stage, so the write word register and the macro
inputs are loaded at the same edge and the macro writes one edge later. Because reads follow
the S1 cycles five edges later, the free macro edges are those five edges after an idle S1
cycle (``t mod 5 = 4``), and those of groups without a drop.

The write latency W counts the edges from the S1 cycle of a word's last entry to the macro
write. With a drop in every group it depends on that cycle's place in the five-cycle
pattern, and groups without a drop can only shorten it, to 3 at the least:

==================== ============== ===
Closing S1 cycle     Words          W
==================== ============== ===
``t mod 5 = 0``      0-5, 24-29     4
``t mod 5 = 1``      6-11           3
``t mod 5 = 2``      12-17          7
``t mod 5 = 3``      18-23, 30      6
==================== ============== ===

The next word closes at least five cycles later, except word 30, which closes three
cycles after word 29 (whose W is 4). The write word register is reloaded two edges after the
next closing S1 cycle, so it is never reloaded before its word has been written. For words
12 to 17 the reload falls on the write edge itself, and the macro takes the word held
before that edge.

Read pipeline
^^^^^^^^^^^^^

Tributary-out slot s = 6c + L of the column that carries ring-in column k is read by lane
L. Its drop fields are taken from ``cfg_head`` in the S1 cycle t of slot group c in
column k+1, and the lane reads page k mod 2, which is the opposite of the page of the
column in S1 at that time.

==== ==================================================================================
Edge Step
==== ==================================================================================
t+1  ``drop_en`` and ``drop_src`` registered with no logic before them, because the CFG
     word reaches this unit over a long path
t+2  word ``(src * 41) >> 10``, the low five bits of src, and enable, which is ``drop_en``
     with src below 768
t+3  entry ``(src - 25 * word) mod 32``
t+4  macro inputs: ``ce`` (enable set, or a write), word and the shared page bit
t+5  macro read; entry and enable registered and decoded while the macro output settles
t+6  selected entry, a 25:1 AND-OR select of the read word
t+7  tributary-out register: the entry, or AIS-P while squelched
==== ==================================================================================

``src * 41 / 1024`` exceeds ``src / 25`` by ``src / 25600``, which is at most 0.03 for src
up to 767. That is less than the 0.04 by which a fraction of ``src / 25`` stays below the
next whole number, so the shifted product is the word for every src below 768. Only the
low five bits of the entry are formed, because the entry is below 25.

A slot whose enable is clear makes no macro read and selects no entry, so it carries
``8'h00`` with no marks. ``out_squelch`` is sampled in cycle t+1, with the same reasoning as
in ring-out assembly (it falls one cycle after the column start), and carried to the output,
where it forces ``8'hFF`` and clears both marks on all six lanes.

The read lead R counts the edges from the macro read to the tributary-out register, and is
2.

Page window
^^^^^^^^^^^

The tributary-out offset of 8 cycles has to leave page k written before its first read and
unwritten by column k+2 until its last read. The edges below are counted from the S1 cycle
0 of ring-in column k.

======================================================== ===== ================
Event                                                    Edge  Derivation
======================================================== ===== ================
last write of column k (word 30)                         164   158 + W (6)
first read of page k (slot group 0, drop fields at 160)  165   160 + 5
last read of page k (slot group 127, drop fields at 318) 323   318 + 5
first write of column k+2 (word 0, closes at 325)        329   325 + W (4)
======================================================== ===== ================

The first read follows the last write by one edge, and the first write of column k+2 comes
six edges after the last read (five when W is 3). The lower edge holds with no cycle to
spare. Word 30 takes
the free macro edge that S1 cycle 159 leaves, and the next macro edge is the first read of
the page. Drops from ring-in slot 767 to tributary-out slot 0 and from slot 0 to slot 767
exercise both edges.

Moved column starts
^^^^^^^^^^^^^^^^^^^

A ring-in column start one cycle early falls in the idle cycle 159, which word 30 needed for
its write. Slot groups 0 to 2 of the new column have no drop (the configuration gives them
mode 3), so their three read edges are free, and word 30 is written at the first of them,
before slot group 3 makes the first read that can reach it. Without these edges the word
would wait for the idle cycle after group 3, and word 0 of the new column, which closes in
the same cycle, would replace the pending write.

A column cut short by an early start never closes its last words, so only the words that it
completed are written. A late start comes after the column start that the schedule made on
its own, and the short column between the two writes only the words that it completed. The
tributary-out column follows the ring-in column that reads the page, because its flags are
taken from the same schedule only seven edges after S1.

Tributary-out flags
^^^^^^^^^^^^^^^^^^^

``to_col`` and ``to_valid`` are ``ri_s1_col`` and ``ri_s1_valid`` delayed by seven
registers, so they describe the column whose groups made the reads. Both are low after reset
until the ring-in schedule has locked and its first column start has passed the delay.

Registers
^^^^^^^^^

====================================== ======= =====================================
Register                               Bits    Reset
====================================== ======= =====================================
stage entries, start, word             90      none
stage closing flag                     1       0
assembly                               250     none
write word                             250     none
pending write address                  6       none
pending write, column page             2       0
drop enables                           6       none
read valid (3 stages)                  3       0
read page (2 stages)                   2       none
write enable, page bit                 2       write enable 0
squelch (5 stages)                     5       1
column start and valid delay           14      0
each lane, pipeline                    60      none
each lane, ``ce``                      1       0
each lane, output register             10      none
====================================== ======= =====================================

The lane pipeline holds the drop fields (11 bits), three stages of word, entry (or the low
source bits) and enable (11 bits each), the entry at the read edge (6) and the selected
entry (10). A trial synthesis of the unit alone at the SS corner,
without wires, gave 5,126 cells (1,209 flip-flops and the six macros), against the plan's
4,500.
