Whole sign-off of the second final layout
=========================================

The final layout of run ``final_2`` (second power grid, decap fill, the clock tree of
``cts_clock_tree.rst``) was given to the sign-off command in whole runs of
``signoff run signoff/riesa_dni.toml --record``, started by ``make signoff``
(``scripts/signoff.sh``).

On three cores
--------------

The first whole run (``-j 3``) was stopped by the kernel after 23 minutes::

    Out of memory: Killed process 18561 (python3) total-vm:38977904kB, anon-rss:35137508kB

The killed process was the sign-off command's own, at 35 GB of the machine's 47 GB, while its
routing, DRC, bench and activity checks ran. The fill had been cut from 1.19 million to 196,333
cells since the last stop of this kind (``final_signoff.rst``), so the fill was not what filled
the memory. Before the stop these checks had passed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 72 s
    PASS  placement    4 of 4 items passed, 76 s
    PASS  design       14 of 14 items passed, 82 s
    PASS  structure    7 of 7 items passed, 85 s
    PASS  grid         7 of 7 items passed, 150 s
    PASS  lvs          7 of 7 items passed, 378 s
    PASS  equiv        6 of 6 items passed, 378 s
    PASS  crossings    7 of 7 items passed, 459 s
    PASS  electrical   13 of 13 items passed, 1341 s
    PASS  parasitics   3 of 3 items passed, 1346 s
    PASS  slack        48 of 48 items passed, 1356 s
    PASS  corners      17 of 17 items passed, 1366 s

``frozen``, ``rebuilt`` and ``antenna`` had nothing to judge (no freeze or rebuilt view is
configured, and the kit has no antenna rules). The run wrote no report and no record.

On one core
-----------

A second whole run (``-j 1``) was started at 02:57 from the same commit. The command still runs
several checks side by side, and its own process grew again, from 13 GB to 39 GB within ten
minutes while the bench, mutants, macros and routing checks ran. A swap file of 24 GB was added
to the machine at that point (47 GB of memory, none of swap before), so that the run could go
on. At the time of this record it had passed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  structure    7 of 7 items passed, 48 s
    PASS  design       14 of 14 items passed, 72 s
    PASS  placement    4 of 4 items passed, 219 s
    PASS  lvs          7 of 7 items passed, 330 s
    PASS  grid         7 of 7 items passed, 449 s
    PASS  equiv        6 of 6 items passed, 954 s
    PASS  crossings    7 of 7 items passed, 1679 s
    PASS  rtl          6 of 6 items passed, 5012 s
    PASS  bench        14 of 14 items passed, 5758 s
    PASS  coverage     3 of 3 items passed, 7101 s
    PASS  power        4 of 4 items passed, 8288 s
    PASS  parasitics   3 of 3 items passed, 9087 s
    PASS  electrical   13 of 13 items passed, 9087 s
    PASS  slack        48 of 48 items passed, 9099 s
    PASS  corners      17 of 17 items passed, 9101 s

and had no verdict yet. It was stopped at that point, 3 hours 20 minutes in, before ``ir``,
``clocks``, ``sdc``, ``macros``, ``routing``, ``drc``, ``gatesim``, ``mutants`` and ``record``
had reported, to free the machine for a test run of a clean checkout. The worst slacks in its timing reports (``timing/<mode>/<corner>/setup.rpt``
and ``hold.rpt`` in its out folder):

====== ====== ============ ==========
Mode   Corner Setup (ps)   Hold (ps)
====== ====== ============ ==========
func   SS     +96.7        +28.8
func   TT     +223.6       +17.4
func   FF     +265.8       +5.6
shift  SS     +5,504.5     +28.8
shift  TT     +5,670.5     +17.4
shift  FF     +5,724.9     +1.5
====== ====== ============ ==========
