Five RTL mends at moved column starts, the first lock and the selection timing
==============================================================================

The RTL of commit d6817fa broke five rules of the specification at the ports. Each was mended
at its cause, and each has a bench case that fails on that RTL and passes on the mended one.
The mends are merged at commit 277e002, the last RTL change, and the bench at commit dd88587.

========================================================== ======== =================================
Fault                                                      Mend     Bench run and case
========================================================== ======== =================================
a completed alignment word took byte 3 of the next         a7e36db  column_starts, cut_words
tributary-in column when that column started in the idle
cycle after it
a forced selection was evaluated by the automatic rules    4f1d372  input_errors, forced_moved
where config_table had replaced the group's word
ring-out took a new selection and the primary AIS-P flag   d71aff0  selector (sweep column read back
one pass late                                                       from SEL_STATE)
a first ring-in lock on the free-running schedule's cycle  198f8ac  column_starts, first_lock_phases
0 was taken as predicted, so groups 0 to 2 were not
squelched
a ring-in J1 was measured while the tributary-in           d35ddad  column_starts, j1_out_of_step
registers were out of step
========================================================== ======== =================================

Causes and mends
----------------

* Alignment staging. A column start in the idle cycle T + 1 after a word's last group brings
  every byte of the next word one cycle forward, so byte 3 reached staging at T + 6 and a
  buffer write that waited until its last edge (T + 7) took it. Each lane now holds bytes 0 to
  3 of the next word (48 flip-flops more). The drop TSI lanes, the HIST writes and the CFG and
  SEL staging were read for the same cause and do not have it.
* Replaced configuration word. The selector took sel_cmd from the word that config_table
  substitutes for ring-out (mode 3, no drop, command 0) after an unpredicted column start or a
  displaced CFG read. config_table now flags the substitute, and an evaluation of a flagged
  group keeps each slot's command of its last sweep, held in SEL's spare bit, which still reads
  0 at the port. Skipping the evaluation was not chosen, because it would move the
  persistency, hold-off and wait-to-restore counts of those groups by a sweep.
* Ring-out timing. The selector gave ring-out the ring head before its update in the pass.
  Ring-out now reads the tail stage, which holds the updated head in the S2 cycle, so no logic
  is added after ``head_aligned``. The alignment unit took the same pre-update selection and now
  takes the selection after the pass's result, without the common-J1 switch.
* First lock. The read-ahead position follows the free-running schedule counter before the
  lock, so a first column start on its cycle 0 looked predicted. A start in the first locked
  cycle is now always taken as not predicted.
* J1 measurement. The measurement condition had the tributary-in lock, not its in-step flag.
  It now has ``ti_in_step`` of the J1's S1 cycle, which also gates ``head_aligned``.

Bench before and after
----------------------

``signoff run signoff/riesa_dni.toml --only design,bench -j 4`` with the bench of commit dd88587,
once with the RTL of d6817fa and once with that of 277e002:

=============== ========= ====================== ======================
Run             Cycles    RTL of d6817fa         RTL of 277e002
=============== ========= ====================== ======================
selector        670,009   fail                   pass
input_errors    56,230    fail                   pass
column_starts   12,456    fail                   pass
other nine runs 277,373   pass                   pass
simulation      1,016,068 29.5 s                 30.6 s
=============== ========= ====================== ======================

Lines from the failing runs on d6817fa::

  first ring-in lock 321 cycles after the core reset: 0 of 18 bytes of slot groups 0 to 2 squelched
  ERROR cycle 5188: first ring-in lock 481 cycles after the core reset: 0 of 18 bytes squelched, expected 18 of 18
  ERROR cycle 11609: ring-in J1 while tributary-in is out of step: ALIGN_STATE slot 558 reads d 4 state 3, expected d 4 state 1
  tributary-in start at cycle 79 of column 34: 0 of 6 primary bytes of slot group 35 read back from that column
  ERROR cycle 54099: forced sel 0 after a moved start in a sweep column of band 0: SEL_STATE slot 0 reads 000045 (sel 1 pending 0)
  MISMATCH ring-out cycle 37550 column 233 slot 120: seen ff spe 0 j1 0, expected b8/10(m3ff p2 s2); ...
  ERROR cycle 149441: slot 6: the return at the common J1 was not followed on ring-out

The first-lock phases 319, 320, 322 and 323 pass on d6817fa as well; 321 and 481 are the phases
at which the free-running counter is at cycle 0. Each mend was also run alone on its branch:
with only the staging mend, cut_words passes and the other two cases of column_starts fail,
and with only the replaced-word mend the selector run still fails.

Synthesis and timing
--------------------

============================================ ============== ==============
Figure                                       RTL d6817fa    RTL 277e002
============================================ ============== ==============
cells and macros at synthesis                68,258         68,562
registers                                    49,248         49,325
synthesis estimate, clock spare              5 ps           5 ps
logic cells as placed (make cell-count)      113,260        112,762
setup at SS, mode func, sign-off timing      +122.1 ps      +94.9 ps
hold, worst of SS, TT and FF                 +4.2 ps        +5.3 ps
============================================ ============== ==============

The setup figure of d6817fa is the release 1.1 run's; that of 277e002 comes from ``signoff run
... --only slack,electrical,clocks`` on the layout that ``make final`` built from commit
277e002 (all three checks passed). The worst path now ends
in the ring tail's flag register::

  Startpoint: u_ri_tracker.s1_valid$_DFF_P_
  Endpoint:   u_selector.ring_ais[127][2]$_DFF_P_
  0.0949   slack (MET)

It is the path that the mend of the ring-out timing lengthened, through the update of the ring
head into the tail stage.

What the cases leave out
------------------------

* The displaced CFG read of the replaced-word fault is not reached from the ports within the
  bench's time. It needs the access's eighth waiting cycle to end a burst of at least eight
  column starts in a sweep column of the group's band.
* cut_words tests one phase of ring-in against tributary-in, the one at which the write waits
  until its last edge, and one read pass per start.
* j1_out_of_step has one J1 in the middle of the out-of-step time, with the primary selected;
  the model ignores J1s for 340 cycles after any tributary-in move rather than for the exact
  out-of-step time.
* The selector run places the sweep column by reading SEL_STATE about 8 cycles after the
  evaluation that the selector's unit design gives; a later write would fail a correct RTL.
