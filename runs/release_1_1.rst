Release 1.1
===========

Release 1.1 of ``riesa_dni`` is commit 188f22e. Its RTL is that of commit d6817fa, as in release
1.0, and its layout flow that of release 1.0 (commit 293f237) with the scan shift constraints of
commit 0ec11ed. Release 1.0 (commit d27b672, ``release_1_0.rst``) is unchanged.

Changes from release 1.0
------------------------

* Mode ``shift`` leaves ``scan_en`` free instead of holding it at 1 (``shift_constraints.rst``).
  With it held, the clock gates passed only the falling edge in the timer, so the flip-flops
  behind them shifted untimed and 23 register inputs were timed in no mode. Every register input
  is now timed in some mode. The two reset crossings are listed for mode ``shift`` as well, which
  the crossing check searches now (commit 188f22e).
* The bench's ``input_errors`` run reads SEL_STATE around six ring-in starts one cycle early while
  a forced switch waits for its J1, and so catches mutant 95 (``doc/verification.rst``).
* A fourth clock tree structure, a nine-cell trunk, was budgeted in the placed model
  (``scripts/clock_budget.py``), reviewed and built five times (``cts_binary_trunk.rst``). None of
  the builds met the clock slew, and the tree is that of release 1.0.
* ``runs/signoff.csv`` was renewed on commit 2db13c7 by a recording run of the checks that give
  its figures (``signoff run signoff/riesa_dni.toml -j 6 --only
  bench,size,placement,routing,power,slack,constrained,exceptions --record``, 26 minutes on the
  layout of that commit), since the constraints moved three of them.

Release run
-----------

The release run was ``SIGNOFF_RELEASE=1 make signoff`` in a clean clone of commit 188f22e, with an
empty HOME, beside the locked files, followed by ``make views`` and ``make views-check`` in the
same clone. It rebuilt the design from the RTL to GDS in the clone's own build folder, ran the
sign-off command with its release bars (``signoff run signoff/riesa_dni.toml -j 6 --release``),
which held its figures to ``runs/signoff.csv``, and then the project's own checks and the
hand-off page.

A first release run, on commit 2db13c7, was stopped after 30 minutes, because the crossing check
had failed on the two reset crossings in mode ``shift``, which had no entry there. The entries
were added in commit 188f22e, ``--only crossings`` passed on them (156 s), and the release run
was started again on that commit.

The sign-off command ran for 5,428 s on six cores::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  crossings    9 of 9 items passed, 1445 s
    PASS  slack        48 of 48 items passed, 1316 s
    PASS  constrained  19 of 19 items passed, 3532 s
    PASS  drc          3 of 3 items passed, 5307 s
    PASS  mutants      2 of 2 items passed, 5428 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS riesa_dni: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The five checks that read N/A had nothing to judge, as in release 1.0.

The project's own checks in the same run::

    PASS layout
    PASS signoff
    PASS equivalence
    PASS check_floorplan
    OPEN clock_report: clock_report  clk insertion 376.9 ps at SS (func and shift; ...
    PASS clock_layers
    PASS slvt_share
    PASS xprop
    PASS scan_shift
    PASS handoff
    9 passed, 0 failed, 1 open

The whole run took 112 minutes (real time), 91 of them in the sign-off command.

The hand-off views and their checks in the same clone::

    build/views/gds/riesa_dni.gds: top cells riesa_dni
    SS read-back: ports: 458 checked, 0 missing from a view
    SS read-back: unconstrained endpoints: 0
    SS output setup: worst difference -6.571 ps at scan_out[13]
    FF output setup: worst difference -7.637 ps at scan_out[23]
    PASS: every pin of the LEF has the database's layers and shapes
    cells: 113278 in the netlist, 113278 in the database without physical cells
    PASS: the netlist holds the database's cells and nets
    views-check: PASS

``make views`` built every view from the clone in 13 minutes (it shared the machine with a CI
run), and ``make views-check`` passed at SS, TT and FF in 35 s with release 1.0's figures:
inputs within 0.010 ps of the block's own timing, outputs up to 7.6 ps pessimistic, within the
check's 1% of the period (``views_checks.rst``). The views are of mode func, which did not
change.

Figures against release 1.0
---------------------------

Of the 100 figures in the sign-off command's report, 68 equal those of the whole run on commit
293f237, whose figures release 1.0 also gave, and 19 differ only in a digit past the fourth
(power, wire length and capacitance, mean clock arrivals in mode ``func``), because the hold
repair in mode ``shift`` now sees the gated chains and moved a few wires. These changed:

=================================== ====================== ======================
Figure                              release 1.0            release 1.1
=================================== ====================== ======================
setup, mode shift, SS / TT / FF     +5.525 / 5.684 / 5.735 +3.301 / 4.244 / 4.680
                                    ns                     ns
timed endpoints                     123,013                263,526
exceptions                          10                     9
endpoints under exceptions          336                    470
mean ``clk`` arrival, mode shift,   318.1 ps               325.4 ps (as in func)
SS
port registers, sign-off ``clocks`` 23.6 ps                31.6 ps (limit in
                                                           shift 500 ps)
mutants caught, control logic       19 of 20               20 of 20
bench simulation                    31.1 s                 34.9 s
vias                                975,483                975,485
=================================== ====================== ======================

The worst setup in mode ``shift`` is now ``scan_en`` to a clock gate's SE pin. Setup in mode
``func`` (+122.1 ps at SS), hold (+27.1, +16.4 and +4.2 ps at SS, TT and FF), the data slew
(69.2 ps), the static drop (1.57% and 1.79%), power (244.8 mW), coverage (99.83% and 99.04%),
DRC (0 on 194 windows) and the cell counts equal release 1.0. The clock report gave release
1.0's figures to the last digit:

    SS     func   clk          49196      376.9       55.3      -26.5       17.0       47.9        0
    SS     func   rp_clk          74      108.2       13.9          -        7.6       40.3        0
    clock spacing: 35251 tree shapes on M6/M7 against 467403 shapes of other nets, 0 closer than 0.064 um on 0 nets
    SLVT cells: 6617 of 113260 (5.8%), limit 35.0%

Pending
-------

One row stands in ``signoff/pending``:

* ``clock_report``: the ``clk`` insertion delay is 376.9 ps at SS in both modes, against 350
  ps, while slew (47.9 ps), skew (55.3 ps) and the port registers' offset (17.0 ps) are met.
  Four structures have been built. The fourth, a nine-cell trunk, read 349.7 to 364.9 ps in
  five builds, each with 52.6 to 58.2 ps of clock slew at its two-load hops and the port
  registers up to 32.6 ps from the mean. As routed, M6 and M7 tree wires extract to 14 to 19
  ohm and 0.11 to 0.15 fF per um, so a hop of about 100 um carries two loads only at the slew
  limit, and the tree needs ten cells.

The block is therefore not signed off on every target: the sign-off command passes with its
release bars, and the project's own clock report misses the insertion limit.

Not run
-------

* The DRC deck ran on 194 of the die's 968 windows of 10 um, as the sign-off command samples
  them, and 82,124 markers in rules that stock blocks break too were not judged.
* ASAP7 has no LVS deck: the sign-off command traced the GDS's metal and vias to the cells'
  pins and extracted no device. The SRAMs are black boxes with typical timing views only, so
  every path through them is an estimate.
* No antenna check (the kit has no antenna rules) and no electromigration check of the
  0.032 um clock wires.
* The views were not timed in a real chip top, only at an empty top; the Liberty views are of
  mode func only, and the LEF abstract was compared with the database, not with the GDS.
* The bench's case for mutant 95 relies on the register port's request-to-read latency: a
  change of more than about three ``clk`` cycles would let all six reads miss the evaluation's
  free cycle, and the bench cannot see whether a read landed (``doc/verification.rst``).
