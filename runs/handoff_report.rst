Hand-off page
=============

``make handoff`` runs ``scripts/handoff_report.py``, which writes ``build/handoff/handoff.rst``
from these inputs:

================================================= ==============================================
Input                                             Used for
================================================= ==============================================
``report.json`` in ``build/signoff/riesa_dni``    the verdict, the slack items and figures, the
(``HANDOFF_SIGNOFF`` names another folder)        mean clock arrivals, the ir items and the hash
                                                  of the layout
``clock_report_SS.log``, ``_TT`` and ``_FF`` in   insertion, skew and slew of ``clk`` and
``build/clock_checks``                            ``rp_clk`` in both modes, and the failures
``clock_layers.log`` in ``build/clock_checks``    tree nets and wire on each layer, the part
                                                  below M6 outside pin access, and the shapes
                                                  closer than 0.064 um
``signoff/pending``                               the open rows
``build/signoff_commit``                          the commit and whether the tree was clean
``build/signoff_checks`` (``HANDOFF_CHECKS``)     the own checks' results of a whole run
================================================= ==============================================

``scripts/signoff.sh`` writes the stamp before its first step and the own checks' results
before its last, which is ``make handoff``. Every input must be newer than the stamp. The
layout that the clock layer check read must have the hash that the sign-off report lists for
it. The slack of each mode and corner is taken from the sign-off command's items
``setup/MODE/CORNER`` and ``output_setup/MODE/CORNER`` (``hold`` alike), whichever is less, and
must equal the report's figure ``setup_slack_MODE_CORNER_ns`` within 0.05 ps. A missing file or
figure, a log without its table, pass or failure line, or any line that the generator cannot
read ends it with exit code 1 and a message, and no page is written.

Development run
---------------

The page was developed against a partial sign-off run on the current layout (the release
layout, whose stages found their inputs unchanged), started on commit 864832c with a clean
tree::

    signoff run signoff/riesa_dni.toml --only slack,clocks,ir,electrical -j 2 --out build/signoff_dev

    PASS  electrical   13 of 13 items passed, 1143 s
    PASS  slack        48 of 48 items passed, 1147 s
    PASS  ir           2 of 2 items passed, 1654 s
    PASS  clocks       16 of 16 items passed, 2216 s
    SIGNOFF PARTIAL riesa_dni (not signed off): 4 passed; not run: lock, design, ...

``make signoff`` did not run, so the stamp of that run was written with the same two lines
that ``scripts/signoff.sh`` writes, for commit 864832c and a clean tree, while the run was
still going. ``make clock-layers`` and ``make clock-report`` were then run again after the
stamp on commit 9b1c3b6, whose changes touch no file that they or the sign-off command read
except the layer check's own new lines. The page was built with
``make handoff HANDOFF_SIGNOFF=build/signoff_dev HANDOFF_CHECKS=`` and committed as
``doc/handoff.rst``, where it names the partial run. Its figures agree with the release run
of the whole sign-off: setup +104.0 ps and hold +4.4 ps, insertion 373.6 ps at SS, and IR drop
1.57% and 1.79%.

Bad inputs
----------

Six bad inputs under ``build/handoff_bad`` were given to the generator in turn: an empty
sign-off folder, the layer log from before the per-layer lines, a TT clock report with
``291,5`` for an insertion, no results file of the own checks, a stamp written after the
sign-off report, and a pending row with a key and no reason. Each stopped it with exit code 1
and wrote no page::

    handoff: build/handoff_bad/empty/report.json is missing
    handoff: build/handoff_bad/old_layers/clock_layers.log gives no line for each layer
    handoff: build/handoff_bad/cut_report/clock_report_TT.log:56: cannot read 'TT     func   clk          49196      291,5       42.4      -18.7       13.3       45.9        0'
    handoff: build/signoff_checks is missing
    handoff: build/signoff_dev/report.json is older than build/handoff_bad/late_stamp, so it is not from the run that the stamp names
    handoff: build/handoff_bad/pending:3: cannot read 'clock_skew'

While the generator was written, it also stopped on the real report where it took only the
``setup`` item for a figure that covers output paths too::

    handoff: build/signoff_dev/report.json: item setup/shift/SS reads 5578.80 ps and its figure 5527.45 ps

The worst setup path in mode ``shift`` at SS runs to ``scan_out[31]``, an ``output_setup``
item, so the generator now takes the lesser of the two items.

Release run
-----------

The release run of release 1.0 (``release_1_0.rst``) built the page of a whole run for the
first time, with the own checks' results and the clock logs of the same run, and its step
``handoff`` passed. That page listed the five checks that read N/A (antenna, faults, frozen,
levels, rebuilt) as checks that "did not pass". The generator now names them as checks that had
nothing to judge, and says when the verdict came with the release bars. ``doc/handoff.rst`` was
built again with the corrected generator from the release run's own folder, stamp and results::

    python3 scripts/handoff_report.py --signoff build/signoff/riesa_dni --clock-checks build/clock_checks \
        --pending signoff/pending --commit build/signoff_commit --checks build/signoff_checks \
        --out doc/handoff.rst

run in the release clone with the generator and pending list of the commit that follows the
release.

Not checked
-----------

The sign-off command gives the mean clock
arrival and the clock slew at TT against 60 ps, but not the insertion to the latest clock pin,
the skew over every flip-flop or the slew at SS against 50 ps, and nothing on the clock layers,
so the page takes these from the project's own logs. The macro paths in the slack figures are
estimates, since the macros have typical views only.
