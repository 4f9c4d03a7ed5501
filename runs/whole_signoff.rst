Whole sign-off of the second final layout
=========================================

The final layout of run ``final_2`` (second power grid, decap fill, the clock tree of
``cts_clock_tree.rst``) was given to the sign-off command in whole runs of
``signoff run signoff/riesa_dni.toml --record``, started by ``make signoff``
(``scripts/signoff.sh``). The third run, on six cores, is the one with a verdict: SIGNOFF PASS.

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

A third run on one core was started from commit a06f807 and stopped after 2.5 hours: with one
core the command ran the 194 windows of its DRC deck one or two at a time, about two minutes
each, between its other checks, and 172 windows were still to go, which would not have ended
within the time left.

On six cores
------------

The fourth whole run (``-j 6``, the default of ``scripts/signoff.sh`` since then, settable as
``SIGNOFF_CORES``) ran on the files of commit a06f807, with a second swap file of 32 GB added to
the machine (56 GB of swap in all). The layout stages found their inputs unchanged, so the run
judged the layout of ``final_2`` (commit 6047c96). The command's own process held up to
39.7 GB; the machine used all of its 47 GB of memory and up to 15 GB of swap. The command took
3,575 s; ``make signoff`` with the project's own checks took 72 minutes. Its verdict::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 64 s
    PASS  placement    4 of 4 items passed, 70 s
    PASS  structure    7 of 7 items passed, 79 s
    PASS  design       14 of 14 items passed, 79 s
    PASS  grid         7 of 7 items passed, 140 s
    PASS  lvs          7 of 7 items passed, 407 s
    PASS  equiv        6 of 6 items passed, 516 s
    PASS  crossings    7 of 7 items passed, 960 s
    PASS  bench        14 of 14 items passed, 965 s
    PASS  parasitics   3 of 3 items passed, 976 s
    PASS  electrical   13 of 13 items passed, 977 s
    PASS  slack        48 of 48 items passed, 986 s
    PASS  corners      17 of 17 items passed, 991 s
    PASS  coverage     3 of 3 items passed, 1196 s
    PASS  power        4 of 4 items passed, 1712 s
    PASS  rtl          6 of 6 items passed, 2091 s
    PASS  gatesim      20 of 20 items passed, 2217 s
    PASS  exceptions   3 of 3 items passed, 2472 s
    PASS  clocks       16 of 16 items passed, 2473 s
    PASS  sdc          23 of 23 items passed, 2475 s
    PASS  ir           2 of 2 items passed, 2958 s
    PASS  constrained  19 of 19 items passed, 2968 s
    PASS  macros       23 of 23 items passed, 3086 s
    PASS  drc          3 of 3 items passed, 3201 s
            note: the deck ran on 194 of the die's 968 windows; --seed draws others
            note: 78690 markers lie in 20 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 3490 s
    PASS  routing      6 of 6 items passed, 3575 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS riesa_dni: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures from its report (``report.json`` in its out folder); the 17 recorded ones are in
``runs/signoff.csv``:

===================================== ===================================================
Figure                                Value
===================================== ===================================================
Setup slack, func (SS, TT, FF)        +96.7, +223.6, +265.8 ps
Hold slack, func (SS, TT, FF)         +28.8, +17.4, +5.6 ps
Hold slack, shift (SS, TT, FF)        +28.8, +17.4, +1.5 ps
Static IR drop                        VDD 1.99% (13.9 mV), VSS 1.91% (13.4 mV)
Clock arrival mean, clk func SS       351.0 ps (TT 279.4, FF 247.6)
Clock skew, port registers            37.9 ps at SS (limit 48.2)
Clock slew, TT (the command's check)  30.4 ps (limit 60)
DRC                                   0 violations; 78,690 stock markers in 20 rules
Routing                               0 opens, 0 shorts, 0 router violations, 629,869 um
Power                                 241.4 mW (macros 143.2, clock 32.6, leakage 2.5)
Coverage                              99.5% lines, 98.6% branches
Mutants                               26 of 30 (86.7%), control 18 of 20 (90%)
Cells                                 66,818 synthesized, 108,758 placed with fill
===================================== ===================================================

The command's clock check passes: it times the slew at TT against 60 ps and the port skew at
each corner. The requirements' own clock targets at SS (insertion at most 350 ps and slew at
most 50 ps on every clock pin) are judged by ``make clock-report``, which ran in the same
``make signoff`` and stays open (signoff/pending, row ``clock_report``)::

    FAIL SS func clk: insertion 405.2 ps over 350.0
    FAIL SS func clk: slew 55.8 ps at clock_h1_west_south_1/A
    FAIL SS func rp_clk: slew 51.3 ps at port_clock_leaf_2/A

The project's own checks in that ``make signoff``::

    PASS layout
    PASS signoff
    PASS check_floorplan
    OPEN clock_report: clock_report  clk insertion 405.2 ps at SS (func and shift) against 350 ps, ...
    PASS clock_layers
    PASS slvt_share
    PASS xprop
    PASS scan_shift
    7 passed, 0 failed, 1 open

(``check_floorplan`` passes with its scan chain item open, from its own pending row.)

Bench, coverage and mutants after the whole run
-----------------------------------------------

Two bench runs were sharpened after the whole run (commit 9361e7d, ``doc/verification.rst``).
The sign-off command's bench checks were run on that commit alone (``signoff run
signoff/riesa_dni.toml --only bench,coverage,mutants -j 4``; no layout check)::

    PASS  bench        14 of 14 items passed, 116 s
    PASS  coverage     3 of 3 items passed, 122 s
    PASS  mutants      2 of 2 items passed, 935 s
            note: survivor 15 (all): rtl/sram_256x64.sv:10: u_selector.sel_ce stuck at 1 at pin ce_in of u_selector.u_sel.u_macro
            note: survivor 16 (all): rtl/register_port.sv:49: '!rp_ack' stuck at 1, in the logic of u_register_port.rp_rdata
            note: survivor 19 (all): rtl/delay_align.sv:194: u_delay_align.u_lane0.core_rst_n stuck at 1 in 'if (!core_rst_n) begin', in the logic of u_delay_align.align_re
            note: survivor 95 (control): rtl/service_selector.sv:505: u_selector.eval_step[4] stuck at 1 as the condition of 'if (eval_step[4]) begin', in the logic of u_selector.result_once
    SIGNOFF PARTIAL riesa_dni (not signed off): 3 passed; ...

Mutants 27 of 30 (90%) and 19 of 20 in control logic (95%), against 26 and 18 in the whole
run; lines 99.7% and branches 98.8% covered. Mutants 14 and 107 of the whole run's list are
now caught.

Release layout
--------------

``make signoff`` was run from commit 2bbcfbb on the layout of the RTL's last change (commit
d6817fa: the review fixes V5 to V8, V10 and V11 and the b3_bad correction) with the clock tree,
clock rule and power grid of the redesign (``cts_grid_redesign.rst``). The layout stage found
every stage built, and the sign-off command ran on six cores for 90 minutes (5,413 s), with
the machine's 47 GB of memory full and up to 7 GB of swap in use::

    PASS  slack        48 of 48 items passed, 1079 s
    PASS  clocks       16 of 16 items passed, 3469 s
    PASS  ir           2 of 2 items passed, 4845 s
    PASS  drc          3 of 3 items passed, 5242 s
    PASS  routing      6 of 6 items passed, 5356 s
    PASS  mutants      2 of 2 items passed, 5413 s
    SIGNOFF PASS riesa_dni: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks in the same run::

    PASS layout
    PASS signoff
    FAIL equivalence
    PASS check_floorplan
    OPEN clock_report
    OPEN clock_layers
    PASS slvt_share
    PASS xprop
    PASS scan_shift
    6 passed, 1 failed, 2 open

The equivalence step stopped in its clock-gate fold, because the tree's timing repair had put
inverter pairs and a resized clone into the enable nets of the gate copies
(``equiv_final.rst``). With the fold corrected (commit 4947161), ``make equivalence
LAST_STAGE=final`` proved the same final layout equal to the RTL in 35 s. The corrected fold
reads the slow corner's Liberty, which the scan shift's netlist step did not pass on until
commit 34ae05c; ``make scan-shift`` then passed again on the placed design (32 chains, 49,235
flip-flops). The whole run was not repeated after either change. The two open rows,
clock insertion and the clock rule's spacing at 88 via landings, stand in ``signoff/pending``.
The clock report's rows that pass (slew, skew and port registers) are the first to do so on a
whole run.

======================================= ==============================================
Figure                                  Value
======================================= ==============================================
Setup slack, func (SS, TT, FF)          +104.0, +228.9, +271.2 ps
Hold slack, both modes (SS, TT, FF)     +27.3, +16.5, +4.4 ps (``rp_wdata[8]`` input)
Static IR drop at TT                    VDD 1.57% (11.0 mV), VSS 1.79% (12.5 mV)
Data slew at SS                         69.2 ps worst (80 ps limit)
Clock insertion, skew at SS             373.6 ps, 51.7 ps (TT 291.5 and 42.4, FF 262.4 and 39.4)
Clock slew at SS                        47.8 ps on ``clk``, 40.2 ps on ``rp_clk``
Port registers' offset from the mean    15.2 ps at SS (25 ps allowed); sign-off port skew 14.3 ps
Macro clock pins from the mean          -26.2 ps at SS
DRC                                     0 violations on 194 of 968 windows (82,200 stock markers
                                        not judged)
Routing                                 0 opens of 117,272 nets, 0 shorts, 0 router violations
Power (TT, workload)                    244.7 mW
Coverage                                99.83% of lines, 99.04% of branches
Mutants                                 27 of 30, 19 of 20 in control logic
Cells (sign-off size check)             68,240 at synthesis
Utilization at the floorplan            52.36% of the frozen outline's core
Longest scan chain                      1,587 flip-flops (limit 1,662)
SLVT share                              5.8% (6,618 of 113,182 cells)
======================================= ==============================================

The figures that the command records are in ``signoff.csv``. The clock rows come from ``make
clock-report`` in the same run, the rest from the command's ``report.json``.

Layout with the supply pad keep-outs
------------------------------------

``make signoff`` was run in a clean clone of commit 293f237, the release layout with the
routing keep-outs at the supply pads' ends (``clock_layer_keepouts.rst``). The clone built the
whole flow from synthesis to GDS in about 7 minutes, and the sign-off command ran on six cores
for 81 minutes (4,878 s), with up to 46 GB of memory and 22 GB of swap in use. The clone had
no copy of the locked files beside it, so the command's ``lock`` check had nothing to compare
and read N/A; CI runs that check on every landing::

    PASS  slack        48 of 48 items passed, 1096 s
    PASS  clocks       16 of 16 items passed, 3264 s
    PASS  ir           2 of 2 items passed, 4004 s
    PASS  routing      6 of 6 items passed, 4482 s
    PASS  drc          3 of 3 items passed, 4772 s
    PASS  mutants      2 of 2 items passed, 4878 s
    SIGNOFF PASS riesa_dni: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The project's own checks in the same run::

    PASS layout
    PASS signoff
    PASS equivalence
    PASS check_floorplan
    OPEN clock_report
    PASS clock_layers
    PASS slvt_share
    PASS xprop
    PASS scan_shift
    8 passed, 0 failed, 1 open

This is the first whole run in which every own check but the clock insertion passes. The
equivalence proof of the final layout decided EQUIVALENT, and the clock layer check found 0 of
35,251 tree shapes closer than 0.064 um. The command recorded its figures in ``signoff.csv``
(commit d27b672).

======================================= ==============================================
Figure                                  Value
======================================= ==============================================
Setup slack, func (SS, TT, FF)          +122.1, +236.3, +275.4 ps
Hold slack, both modes (SS, TT, FF)     +27.1, +16.4, +4.2 ps (``rp_wdata[8]`` input)
Static IR drop at TT                    VDD 1.57% (11.0 mV), VSS 1.79% (12.5 mV)
Data slew at SS                         69.2 ps worst (80 ps limit)
Clock insertion, skew at SS             376.9 ps, 55.3 ps (TT 294.7 and 45.8, FF 265.8 and 43.0)
Clock slew at SS                        47.9 ps on ``clk``, 40.3 ps on ``rp_clk``
Port registers' offset from the mean    17.0 ps at SS (25 ps allowed); sign-off port skew 16.3 ps
Macro clock pins from the mean          -26.5 ps at SS
Clock rule spacing                      0 of 35,251 tree shapes under 0.064 um; 0 of 738 tree
                                        nets below M6 outside pin access
DRC                                     0 violations on 194 of 968 windows (82,124 stock markers
                                        not judged)
Routing                                 0 opens of 117,350 nets, 0 shorts, 0 router violations
Power (TT, workload)                    244.8 mW
Coverage                                99.83% of lines, 99.04% of branches
Mutants                                 27 of 30, 19 of 20 in control logic
Cells (sign-off size check)             68,240 at synthesis
Utilization at the floorplan            52.36% of the frozen outline's core
Longest scan chain                      1,587 flip-flops (limit 1,662)
SLVT share                              5.8% (6,617 of 113,260 cells)
======================================= ==============================================
