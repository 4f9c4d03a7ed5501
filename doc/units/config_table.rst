Configuration table
~~~~~~~~~~~~~~~~~~~

``config_table`` owns CFG, one ``sram_256x128`` (``u_cfg``) holding two pages of 128
words. Word c of a page holds slot group c, with slot 6c + L in bits ``21L+20:21L``. Bits
127:126 are written as 0 and never read. The macro serves one access a cycle, and its
address, enables and write data all come straight from registers. Each cycle is given to one
of these users, in this order of priority:

============= =====================================================================
User          Access
============= =====================================================================
sweep         while ``init_active`` is high, a write of zeros to the next word
traffic       a read of the active page for the slot group that reaches S1 three
              cycles later
copy          after a page swap, a read of the active page or a write of the shadow
port          a read or write that the register bridge requested
============= =====================================================================

A copy or port access that has found no idle cycle in seven cycles in a row takes the eighth
cycle whatever traffic wants, and the traffic read of that cycle is not made. A regular
schedule never lets it wait that long, since an idle cycle comes at least every five cycles
and a moved column start lengthens one gap to six at most. Only a ring-in column start in
nearly every cycle (``ri_col`` stuck high) does. The slot group whose read is dropped is
marked, and the mark reaches S1 with the group three cycles later, where it gives the group
mode 3 with no drop for that pass, as for a moved column start.

The mode 3 word serves ring-out and the drop alone. ``cfg_replaced`` is high in every S1
cycle in which ``cfg_head`` holds it in place of the group's own word, and the selector then
keeps each slot's last command rather than taking ``sel_cmd`` 0 from it.

Read-ahead
^^^^^^^^^^

Traffic reads follow the ring-in schedule. The unit keeps the position of the S1 cycle
that lies three cycles ahead, as its place in the five-cycle pattern and its slot group,
and advances it every cycle. When ``ri_sched_cyc`` is 0 the position is reloaded with
cycle 3 (slot group 3), and a restarted schedule is followed from its first cycle. A slot
group c that is in S1 in cycle n is served as follows:

======== ================================================================
Cycle    Step
======== ================================================================
n-3      position decoded, macro inputs chosen
n-2      macro inputs registered, read of word {read page, c}
n-1      read word on the macro output
n        ``cfg_head`` holds the word, in the S1 cycle of c
======== ================================================================

A macro output passes only a 2:1 load select before ``cfg_head``, which is loaded only by
traffic reads and holds its value otherwise. While ring-in is not locked no traffic reads
are made. The 32 cycles a column whose S1 cycle three ahead is an idle cycle of the
schedule (``t mod 5 = 4``) are idle cycles of the macro, and the copy and the port use
them.

Note that a moved column start is seen only when it reaches S1, so the three slot groups
that follow it (0, 1 and 2) are given the words that the old schedule predicted. The
schedule error counter records the event, and the following groups are correct.

The column start at which the schedule first locks is always taken as not predicted. Before
the lock ``ri_sched_cyc`` runs free and the position follows it, so at one phase in 160 the
position matches that start by chance, while no traffic read has served slot groups 0 to 2.
A register holds ``ri_sched_locked`` of the cycle before, and a cycle 0 without it is a column
start that the read-ahead did not predict.

Initialization
^^^^^^^^^^^^^^

The sweep writes zeros to words 0 to 255 in the 256 cycles that follow the first cycle of
``init_active``. The macro address register resets to 255 and counts up, so the first
sweep cycle writes word 0. ``cfg_head`` is loaded with zeros while ``init_active`` is high
(it is also high during the core reset) and keeps them until the first traffic read after
initialization lands, which gives every slot mode 0, no drop and ``sel_cmd`` 0. When the
schedule first locks after initialization, slot groups 0 to 2 of that column are given mode 3
instead (see Read-ahead). Page 0 is the active page after reset.

Page swap and copy
^^^^^^^^^^^^^^^^^^

A ``page_req`` pulse stores ``page_sel`` and makes the swap pending. The read page changes
in the idle cycle whose S1 cycle three ahead is cycle 159. The first read of the next
column (slot group 0) then comes from the new page, and the swap takes effect at a
ring-in column start. ``active_page`` follows one cycle after ``ri_s1_col``, when slot
group 0 of that column has passed S1.

A column start that the read-ahead did not predict also ends a pending swap. Its first
three slot groups are given mode 3 anyway, and the read made in the cycle of the start, for
slot group 3, is taken from the new page through a bypass of the read page register.
``active_page`` follows at the same ``ri_s1_col``. Without this, a ring-in whose column starts
move before every cycle 159 would hold the swap, and every CFG access behind it, for ever.

While the ring-in schedule is not locked, no traffic reads are made, and a pending swap
takes effect in the next cycle. The read page and ``active_page`` change together, and the
copy starts at once.

The copy then moves the 128 words of the new active page into the new shadow page. Each
word is read in one idle cycle into the staging word and written in the next idle cycle.
The copy takes 256 idle cycles, which is 8 columns (1280 cycles). ``copy_busy`` is high
from the cycle after ``page_req`` until the last copy write is issued, about 1445 cycles
(1.39 us) at most with the wait for the column start. A scratch simulation measured 1338 cycles
from ``page_req`` to the end of ``copy_busy``. With ring-in not locked every cycle is idle and
a word takes 4 cycles, so the copy takes 512 cycles. With the eighth-cycle rule a word takes
at most 18 cycles, which bounds ``copy_busy`` at 2,304 cycles of copy after at most 165 cycles
of wait for the column start.

Port access
^^^^^^^^^^^

A port access starts only while no swap is pending and no copy runs. The slot number on
``tbl_addr`` is divided by 6 in a restoring division that gives one quotient bit a cycle
(7 cycles), which yields the word and the lane. The word is then read from the shadow
page, or from the active page when ``tbl_active`` is set. For a read, the lane's 21 bits
are returned on ``tbl_rdata`` with the ``tbl_ack`` pulse. For a write, the lane's field is
replaced by ``tbl_wdata`` in the staging word, and the word is written back in the next
idle cycle. The other five slots of the word keep their values. Counting the cycle in
which ``tbl_req`` is first seen and the ``tbl_ack`` cycle, a read takes at most 16 cycles
and a write at most 19 with a regular schedule, and at most 19 and 27 with the eighth-cycle
rule.

Staging
^^^^^^^

======================== ====== =====================================================
Register                 Bits   Use
======================== ====== =====================================================
staging word             126    zeros for the sweep, a copied word, or a word with a
                                port write merged, and the macro's write data
``tbl_rdata``            21     the slot field of a port read
read-ahead position      11     pattern place (0 to 4), slot group and the lock of the
                                cycle before
access state             24     state, quotient or copy word, remainder, step
======================== ====== =====================================================
