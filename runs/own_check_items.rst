Clock report items and the placed cell count
=============================================

Two of the project's own checks were weaker than the targets that they stand for. The clock
report (``make clock-report``) returned one status for insertion, flip-flop skew, the port
registers' offset and clock slew, and ``make signoff`` took any failing own check as open when a
row of ``signoff/pending`` began with the check's name. The row for the insertion therefore
covered a skew, offset or slew failure as well, with the insertion's text as its reason. The
cell count was read only from the synthesized netlist, while the limits set their ceiling of
96,000 cells as placed.

Clock report items
------------------

The report prints one line per failing item under its own key (``clock_report.insertion``,
``clock_report.skew``, ``clock_report.port_offset``, ``clock_report.slew``), a ``PASS`` line for
each item that it judged at the corner, and a last line saying that the corner finished. The
slew is judged at SS only, as the specification's 50 ps limit is set there.
``scripts/own_check_verdict.sh`` judges each own check of ``make signoff`` from its log: a check
with keyed failures is open only when every failing key has its own row in
``signoff/pending``, a row whose item passes fails the check, and a corner that did not finish
fails it outright.

The check was run on two layouts, with the pending list of commit 0e62bd6 (one row,
``clock_report.insertion``):

* The layout of commit d6817fa, rebuilt with ``make final`` on this machine. At SS:

  ::

    SS     func   clk          49196      376.9       55.3      -26.5       17.0       47.9        0
    FAIL clock_report.insertion: SS func clk: insertion 376.9 ps over 350.0
    PASS clock_report.skew at SS
    PASS clock_report.port_offset at SS
    PASS clock_report.slew at SS

  Verdict: ``OPEN clock_report.insertion``, with the row's reason.

* The nine-cell trunk of build ``trunk_9e`` (commit 14ef7e2, ``cts_binary_trunk.rst``), rebuilt
  with ``make final`` and run with the new report, as a layout that meets the insertion and
  breaks the other limits. At SS, the first failing line of each item:

  ::

    SS     func   clk          49196      349.7       54.5      -24.1      -26.3       54.6        8
    FAIL clock_report.port_offset: SS func clk: port register u_ring_out.ro_spe[1]$_DFF_P_ -26.3 ps from the flip-flops' mean, over 25.0
    FAIL clock_report.slew: SS func clk: slew 54.6 ps at clock_h3_31_1/A
    PASS clock_report.insertion at SS
    PASS clock_report.skew at SS

  Verdict, as ``make signoff`` gives it:

  ::

    FAIL clock_report: clock_report.port_offset clock_report.slew failed and not listed in signoff/pending
    FAIL clock_report: clock_report.insertion passes but is still listed in signoff/pending

  Under the old rule the same log ended as open, with the insertion's reason.

A log in which one corner did not finish (``FAIL clock_report: the report at TT did not
finish``) fails the check although its insertion failure is pending.

Placed cell count
-----------------

``make cell-count`` counts the logic cells of the final DEF (fill, taps and decaps left out,
macros apart) and sorts them by the names that the flow's steps give. It fails above the
ceiling that it reads from the limits file, and fails when that file gives no ceiling. On the
layout of commit d6817fa:

::

  clock_tree       1433
  scan_buffers     1682
  hold            12951
  repair          26456
  port_buffers      289
  logic           70449
  cells as placed: 113260 logic cells and 18 macros, ceiling 96000 cells
  FAIL 113260 cells as placed, over the ceiling of 96000

On the layout of the mended RTL (commit 277e002), built with ``make final``: 112,762 logic cells,
70,956 of them logic, 24,065 repair, 13,779 hold, 2,269 scan, 1,423 clock tree and 270 port
buffers. On the layout of commit 23de431, whose clock tree has five more port leaf buffers, the whole
sign-off run counted 112,777. On the layout of commit b5130ff, with the rings declared packed
and the clock tree's third-level buffers kept near their driver, the whole sign-off run of
commit ef666b4 counted 112,492. The count stands in ``signoff/pending`` as ``cell_count``. The
synthesis count that the sign-off command's ``size`` check reads is 68,727 cells (68,544 before
the rings were declared packed).

What was not run
----------------

The verdict script was not run inside a whole ``make signoff`` on the ``trunk_9e`` layout; it
was run on that layout's ``make clock-report`` log, which is the log that ``make signoff``
hands it.
