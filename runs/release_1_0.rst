Release 1.0
===========

Release 1.0 of ``riesa_dni`` is commit d27b672. Its RTL is that of commit d6817fa and its layout
flow that of commit 293f237. The commits after d27b672 change only documents, the run records
and the generated hand-off page.

Release run
-----------

The release run was ``SIGNOFF_RELEASE=1 make signoff`` in a clean clone of commit d27b672, with
an empty HOME, beside the locked files, followed by ``make views-check`` in the same clone. It
rebuilt the design from the RTL to GDS in the clone's own build folder, ran the sign-off
command with its release bars (``signoff run signoff/riesa_dni.toml -j 6 --release``), which
also held its figures to those that the whole run on commit 293f237 had recorded in
``signoff.csv``, and then ran the project's own checks, the hand-off page and the views.

The sign-off command ran for 5,116 s on six cores::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        48 of 48 items passed, 945 s
    PASS  drc          3 of 3 items passed, 4993 s
    PASS  mutants      2 of 2 items passed, 5116 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS riesa_dni: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The five checks that read N/A had nothing to judge: nothing is frozen, the kit has no antenna
rules, no generated view is committed, no macro is a hardened block, and no fault of the
project's own is listed.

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

``make views`` built every view from the clone in 14 minutes, most of it in the sign-off
command's extraction, and the check passed at SS, TT and FF. Inputs agreed with the block's own
timing within 0.010 ps, and outputs read up to 7.6 ps pessimistic, within the check's 1% of the
period (``views_checks.rst``).

The run ended with ``make handoff``, which built the hand-off page from the run's own results.
That page listed the five checks that read N/A as checks that did not pass. The generator was
corrected after the release commit to name them as N/A, and the committed page
(``doc/handoff.rst``) was built again with it from the same results of the release run.

Figures against the README
--------------------------

Of the 100 figures in the sign-off command's report, 99 equal those of the whole run on commit
293f237, whose figures the README gave before this release, and the one that differs is the
bench's simulation time (33.0 s against 31.1 s). The ``record`` check held the 17 recorded
figures within its 2%. The clock report and the clock layer check gave the README's figures
to the last digit:

    SS     func   clk          49196      376.9       55.3      -26.5       17.0       47.9        0
    SS     func   rp_clk          74      108.2       13.9          -        7.6       40.3        0
    clock spacing: 35251 tree shapes on M6/M7 against 467403 shapes of other nets, 0 closer than 0.064 um on 0 nets
    SLVT cells: 6617 of 113260 (5.8%), limit 35.0%

Pending
-------

One row stands in ``signoff/pending``:

* ``clock_report``: the ``clk`` insertion delay is 376.9 ps at SS in both modes, against 350
  ps. The tree has ten cells of 24 to 38 ps from the port to a flip-flop, three of them carrying
  the clock 320 um from the northeast corner to the centre. The extraction rules give M6 and M7
  one width, so a wider wire lowers no extracted figure, and no nine-cell tree held the 50 ps
  slew limit in the placed model. Three structures were built (405.2 ps, 400.4 ps, and 371.6 to
  379.6 ps in the redesign), and the keep-outs that hold the clock rule's spacing added 3.3 ps.
  Slew (47.9 ps), skew (55.3 ps) and the port registers' offset (17.0 ps) are met.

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
* Flat timing across a hierarchy does not apply, because the block is one flat level.
