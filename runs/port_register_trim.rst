Port registers ahead of the mean after the RTL mends
=====================================================

The whole sign-off run of commit dd88587, the first on the layout of the mended RTL, gave
SIGNOFF PASS from the sign-off command, but ``make signoff`` failed: the clock report put the
ring-out output registers 27.3 ps ahead of the flip-flops' mean at SS, against the 25 ps that
the port budgets allow (specification, Clock tree). The layout of d6817fa had them within 14.4
ps early and 17.0 ps late. The insertion failed as before and stayed open under its own key.

::

  SS     func   clk          49273      377.8       56.8      -27.2      -27.3       49.5        0
  FAIL clock_report.port_offset: SS func clk: port register u_ring_out.ro_data[1]$_DFF_P_ -27.3 ps from the flip-flops' mean, over 25.0
  FAIL clock_report: clock_report.port_offset failed and not listed in signoff/pending

Cause
-----

The tree clusters the ungated port registers of each tap region apart from the other
flip-flops and puts a balance buffer in front of each of their leaves, because a buffer leaf
with few flip-flops is faster than a clock gate copy with sixteen. The clusters follow the
placement. With the mended RTL the east strip's ring-out registers fell into leaves of 5 to 10
flip-flops under taps with one or two loads, on a third-level branch that arrives about 9 ps
earlier than the branch they had before. The arrivals along the path at SS, with each layout's
extracted parasitics:

============================ ============================ ============================
Cell                         layout of d6817fa            layout of dd88587
============================ ============================ ============================
second-level buffer input    clock_h2_57, 224.2 ps        clock_h2_58, 215.1 ps
tap                          clock_tap_7_6, 2 loads       clock_tap_7_7_2, 1 load
leaf, flip-flops             clock_leaf_3859, 11          clock_leaf_3891, 5
``ro_data[1]`` clock          7.5 ps early                 27.3 ps early
============================ ============================ ============================

Fix
---

The tree stage now times the built tree with the placed estimate (clock wires as M6) and gives
each port leaf that comes out more than 12 ps ahead of the mean one more leaf-size buffer in
front of it (commit 23de431). On the mended RTL it picked five leaves::

  port leaf clock_leaf_1476 -15.3 ps from the mean: one more buffer
  port leaf clock_leaf_3886 -24.6 ps from the mean: one more buffer
  port leaf clock_leaf_3887 -24.3 ps from the mean: one more buffer
  port leaf clock_leaf_3888 -21.2 ps from the mean: one more buffer
  port leaf clock_leaf_3891 -24.7 ps from the mean: one more buffer

``make final`` and ``make clock-report`` on that layout, at SS::

  SS     func   clk          49273      376.3       55.3      -27.0      -14.9       48.9        0
  PASS clock_report.skew at SS
  PASS clock_report.port_offset at SS
  PASS clock_report.slew at SS

================================ ================= ================= =================
Figure at SS, mode func          layout of d6817fa layout of dd88587 with the fix
================================ ================= ================= =================
clk insertion                    376.9 ps          377.8 ps          376.3 ps
flip-flop skew                   55.3 ps           56.8 ps           55.3 ps
port register offset             17.0 ps           -27.3 ps          -14.9 ps
clock slew                       47.9 ps           49.5 ps           48.9 ps
================================ ================= ================= =================

Whole sign-off of the fixed layout
----------------------------------

``make signoff`` in a clean clone of commit 23de431, with an empty HOME, rebuilt the layout to
the same DEF as the build above and gave SIGNOFF PASS from the sign-off command (28 checks
passed, six had nothing to judge). The own checks are in the run table (row ``port_trim``).

====================== ===================== =====================
Sign-off figure        commit dd88587        commit 23de431
====================== ===================== =====================
setup at SS, mode func +94.9 ps              +56.1 ps
setup at TT and FF     +218.6, +262.6 ps     +227.7, +266.3 ps
hold at SS, TT and FF  +27.8, +14.8, +5.3 ps +30.5, +18.2, +7.8 ps
worst data slew at SS  74.5 ps               76.2 ps
logic cells as placed  112,762               112,777
IR drop, VDD and VSS   1.56%, 1.78%          1.56%, 1.78%
power at TT            245.3 mW              245.3 mW
====================== ===================== =====================

The tree change is small, but the timing repairs after it run on a changed tree and came out
differently. The worst setup path at SS is now the register port's divider in config_table
(``u_config.op_step[2]`` to ``u_config.op_rem[5]``, a chain of full adders), which the RTL mends did
not touch; the ring tail's path of the layout before is no longer the worst.

The trim's bookkeeping
----------------------

Commit 4b7704b takes the leaves for the flip-flops' mean and the port leaves from two lists that
the tree build fills as it makes them, where the trim first walked every instance twice and
matched the names ``clock_leaf_*``, ``clock_balance_*`` and ``ICG*``. ``make final`` from
synthesis in two clean clones, of commit 7d44267 (before) and of the change, each took about
five minutes and wrote the same final DEF (sha256 da50f680...397) as the whole sign-off run of
commit 23de431, the same netlist as each other (fca244d1...192d) and the same clock tree
database, with the same five trimmed leaves:

.. code-block:: text

   port leaf clock_leaf_1476 -15.3 ps from the mean: one more buffer
   port leaf clock_leaf_3886 -24.6 ps from the mean: one more buffer
   port leaf clock_leaf_3887 -24.3 ps from the mean: one more buffer
   port leaf clock_leaf_3888 -21.2 ps from the mean: one more buffer
   port leaf clock_leaf_3891 -24.7 ps from the mean: one more buffer
   port leaves given one more buffer: 5

The two GDS streams have the same size and differ in 540 bytes, all of them in the date fields
of the library header (2 bytes) and the structure headers (538 bytes). The figures of the whole run of commit 23de431 therefore stand for the
layout of commit 4b7704b (run table, row ``trim_lists``).
