Hand-off views and their checks
===============================

``make views`` writes the views that the chip integrates from the final layout in
``build/final``, and ``make views-check`` reads them back and compares them with the block
itself. None of the views is committed. Unless its section names another run, each figure below
comes from one ``make views`` and ``make views-check`` on branch ``views``, the views built with
the scripts of commit 79317fd and checked at commit 5b266cd, where every layout stage reported
its inputs unchanged. The last section gives the views of the current layout.

Views
-----

All views are written to ``build/views``.

================================== ==============================================================
File                               Made by
================================== ==============================================================
``gds/riesa_dni.gds``              a copy of the flow's merged GDS, checked for one top cell
``lef/riesa_dni.lef``              the abstract of the router session, without its M9 obstruction
``lib/riesa_dni_{SS,TT,FF}.lib``   the timing model of mode func, one router session a corner
``sdc/riesa_dni_boundary_*.sdc``   the same session, for the chip's use of that corner's Liberty
``sdc/riesa_dni_{func,shift}_*``   each mode's constraints as closed, flattened at each corner
``netlist/riesa_dni.v``            the routed netlist without fill, decap and taps
``netlist/riesa_dni.physical.v``   the routed netlist with every cell and the supply pins
``spef/riesa_dni_{SS,TT,FF}.spef`` the sign-off command's extraction (``--only parasitics``)
================================== ==============================================================

The GDS is the stream that the finishing stage merged from the DEF and the kit's cell layouts.
Its fill is the decap and filler cells in every gap of the rows. The flow draws no metal fill.

The LEF abstract has the die outline (439.56 by 219.78 um), the 458 signal pins with their
shapes (310 on M4, 148 on M5), and obstructions over the whole die on M1 to M8. M8 carries the
horizontal supply straps, so it is blocked as well. VDD and VSS are pins on M9, one rectangle
for each strap that the chip's bumps land on (241 and 244 rectangles). M9 holds nothing else and
has no obstruction.

The Liberty views are written from a copy of ``constraints/riesa_dni_func.sdc`` under
``build/views/constraints`` without ``set_driving_cell``, because the model would otherwise
count the driver's delay into every arc. Each corner is written in its own session with that
corner's SPEF and derates, since with several corners loaded every view takes the slow
corner's clock-to-output.

The SPEF comes from ``signoff run signoff/riesa_dni.toml --only parasitics -j 2 --out
build/views/signoff``, which writes ``parasitics/SS.spef``, ``TT.spef`` and ``FF.spef``. ASAP7
has one set of extraction rules, so the three files are the same (144,954,161 bytes each).

Boundary constraints
--------------------

The block's port budgets count from a register whose clock arrives near the mean. The Liberty
cell has no such pin, so the boundary constraints count each budget from the clock at the
block's port instead. An input's late budget is moved by that register's late arrival and its
early budget by the early arrival. An output's setup budget is moved by the early arrival and
its hold budget by the late arrival.

====== ===================== ======================== ============ ===============
Corner clk early / late (ps) rp_clk early / late (ps) rst_n budget rp_rst_n budget
====== ===================== ======================== ============ ===============
SS     275.04 / 337.92       68.46 / 83.02            705.28 ps    886.20 ps
TT     225.40 / 264.58       53.76 / 61.65            795.40 ps    912.47 ps
FF     196.81 / 239.80       44.89 / 53.72            839.22 ps    925.56 ps
====== ===================== ======================== ============ ===============

The resets are bounded by one clk period from the port with no clock latency, which a Liberty
check cannot express. The boundary constraints therefore give each reset the slack that the
block leaves of that bound as the chip's budget from its reset source to the port.

The model writer puts the derates into the input checks but leaves them out of the
clock-to-output arcs. Before the boundary constraints derated the cell, the top read the
outputs' setup 18 to 61 ps and their hold 1 to 10 ps more optimistic than the block's own timing
at SS, and either up to 22 ps more optimistic at FF. A model written without any derates agreed
with the block timed without derates within 4.1 ps on every output, which located the fault. The
boundary constraints now derate the Liberty cell by the corner's largest late factor and
smallest early factor (1.113 and 0.95 at SS, 1.05 and 0.95 at TT, 1.0815 and 0.9215 at FF).
Delay arcs take that derate and checks do not. A chip that times the Liberty views without these
two lines gets optimistic outputs.

The scan outputs keep their ``set_max_delay -to`` in the boundary constraints, because the model
writer leaves out exceptions with ``-to`` or ``-through``.

Checks
------

``make views-check`` runs five checks and fails when any fails. ``VIEWS_CHECKED=DIR`` checks
another folder of views, against the same block.

* The GDS is read with KLayout. It must have exactly one top cell, ``riesa_dni``.
* At each corner, an empty top (``build/views/check/riesa_dni_top.v``, written from the final
  database's ports) instances the block once. The router session reads the technology LEF, the
  block's LEF and that corner's Liberty, links the top and reads the boundary constraints.
  Every port of the database must be a pin of the LEF master and of the Liberty cell, and
  ``check_setup`` must find no unconstrained endpoint.
* At each corner, the worst setup and hold slack through every port at that top is compared
  with the block's own timing, a session on ``build/final/riesa_dni.odb`` with the same SPEF
  and the same constraints. A port that has an arc in one view must have it in the other.
* The LEF must have a pin for every terminal of the database, on the same layers with the same
  rectangles, and the die as its size. M1 to M8 must be blocked over the whole die and M9 not
  at all.
* The netlist without physical cells must hold exactly the cells of the database without fill,
  decap and taps, each with its master, and nets that join the same pins. The netlist with
  physical cells must hold every cell of the database.

The block alone earns a clock reconvergence credit at its outputs, because its reference
register shares the clock trunk with the port registers, and no register of the chip shares it.
The block's timing for the comparison is therefore taken without that credit. With the credit,
the block reads up to 20.27 ps better on outputs at SS (``ro_col``: 196.79 ps against 176.53).

Tolerance
---------

An input check may differ by at most 0.5 ps either way. The top drives the ports with no slew,
which is an index point of the check tables, so only the rounding of the written tables remains.
Clock-to-output arcs may read at most 0.5 ps optimistic and at most 1% of the clk period (9.65
ps) pessimistic. The derate of the whole arc takes the largest late factor, where the block
derates its wires, and at FF its data cells, by 1.05 only, so the outputs read a few ps pessimistic, and more so on long
paths. The 10 fF load of the constraints also lies between the tables' load points of 1.07 and
11.52 fF, so the arc is interpolated there.

Clock ports are not judged, because a clock port's slack mixes every path of its clock. The
resets are not judged either, because the top's figure is the budget plus the model's own check
value (17.1 ps at SS).

Results
-------

====== =========== ========== ============ ===========
Corner Input setup Input hold Output setup Output hold
====== =========== ========== ============ ===========
SS     -0.008 ps   +0.009 ps  -6.587 ps    -0.428 ps
TT     +0.009 ps   +0.010 ps  -0.694 ps    -0.344 ps
FF     -0.006 ps   +0.008 ps  -7.644 ps    -6.299 ps
====== =========== ========== ============ ===========

Each figure is the largest difference (top minus block) over its ports. The worst output
differences are on ``scan_out`` for setup at every corner, and on ``ro_valid`` for hold at SS
and FF. At every corner 458 ports
were found in both views, no endpoint was unconstrained, and 788 port checks were compared. 120
port checks have no arc in either view, all of them ports that mode func holds or leaves unread:
``scan_in[31:0]`` and ``scan_en`` by case analysis, ``rp_wdata[31:21]``, and the hold side of
``scan_out[31:0]``, which is bounded only by its maximum delay.

The LEF check found 460 pins with 941 rectangles, all equal to the database's. The netlist
check found 113,200 cells and 117,261 nets with cell pins in both the netlist and the database, and 320,658 cells in the netlist with physical cells. The netlist itself is not
proved. ``make equivalence LAST_STAGE=final`` proves the same database equal to the RTL
(EQUIVALENT, 34.5 s in the same build), and the netlist check shows that the view netlist is
that database without its physical cells.

========================================== =========== ===========
Step                                       Wall time   Peak memory
========================================== =========== ===========
``make views``, whole                      703 s       3.3 GB
sign-off extraction (``views/spef``)       about 640 s 3.3 GB
LEF, netlists and top (``views/layout``)   2 s         0.7 GB
Liberty and constraints (``views/timing``) 60 s        1.6 GB
``make views-check``                       33 s        1.0 GB
========================================== =========== ===========

The sign-off command ran on two cores, every other session on three threads.

Failing runs
------------

Each check was run once on a copy of the views with one fault put in. The copy is a folder under
``build/views_bad`` with links to the good views and a changed copy of one of them, and each was
checked with ``make views-check VIEWS_CHECKED=build/views_bad/NAME``. Every run ended with
``views-check: FAIL`` and exit code 2.

``lef_pin``, the LEF without the pin ``ro_col``::

    awk '/^  PIN ro_col$/{skip=1} !skip{print} /^  END ro_col$/{skip=0}' \
        build/views/lef/riesa_dni.lef > build/views_bad/lef_pin/lef/riesa_dni.lef

    SS read-back: FAIL: ro_col has no pin in the LEF view
    SS read-back: Error: views_top.tcl, 51 the views do not read back: 1 missing pins, 1 unconstrained endpoints
    FAIL: ro_col setup: arc present in one view only (top inf, block 176.527954)

``lib_arc``, the SS Liberty with the ``hold_rising`` group of pin ``ri_valid`` deleted::

    FAIL: ri_valid hold: arc present in one view only (top inf, block 106.205261)

``lib_margin``, the FF Liberty with every value of the ``setup_rising`` group of pin
``ad_col`` raised by 1 ps::

    FAIL: ad_col setup: top 290.52 ps, block 291.52 ps, difference -1.00 outside -0.50 to +0.50

``netlist_net``, the netlist with the input of inverter ``_071877_`` moved to another net::

    sed "0,/_071877_ (\\.A(net26238)/s//_071877_ (.A(_000003_)/" \
        build/views/netlist/riesa_dni.v > build/views_bad/netlist_net/netlist/riesa_dni.v

    FAIL: a net joins [('_071877_', 'A'), ('rebuffer22494', 'A'), ('rebuffer26238', 'Y')] (3 pins) in the database only

``lef_shape``, the LEF with the rectangle of ``ad_col`` moved up by 0.024 um::

    sed 's/^        RECT  0 72.672 0.084 72.696 ;$/        RECT  0 72.696 0.084 72.720 ;/' \
        build/views/lef/riesa_dni.lef > build/views_bad/lef_shape/lef/riesa_dni.lef

    FAIL: ad_col: shapes differ (database only [('M4', 0, 72672, 84, 72696)], LEF only [('M4', 0, 72696, 84, 72720)])

``lef_m9``, the LEF with an obstruction over the whole die on M9 again::

    FAIL: M9 has an obstruction over the supply pins

``lib_missing``, a folder without the TT Liberty, so that the read-back session cannot run::

    TT read-back: Error: views_top.tcl, 8 STA-1000
    FAIL: build/views_bad/lib_missing/check/top_TT.tsv was not written (No such file or directory)

``gds_top``, a GDS with the cells ``riesa_dni`` and ``riesa_dni_spare``, both at the top::

    build/views_bad/gds_top/gds/riesa_dni.gds: top cells riesa_dni, riesa_dni_spare
    FAIL: the GDS must have exactly one top cell, riesa_dni

Not checked
-----------

* The Liberty views cover mode func only. Shift mode has no view, and its closed constraints
  are delivered as they are.
* The LEF is compared with the database only. No LVS was run against the abstract, and its
  obstructions are not compared with the shapes in the GDS.
* The netlist with physical cells is compared by its cells only, not by its nets or supply pins.
* The closed constraints of each mode name the reference register that the router's timing
  chose. The sign-off command chooses its own and may choose another register with an arrival
  a fraction of a ps away.
* Only a top that connects every port straight to the block was timed. The boundary constraints'
  reset budgets and cell derates were not tried at a real chip top.

Release run
-----------

The release run of release 1.0 (``release_1_0.rst``) built the views again from a clean clone
of commit d27b672, on the layout with the supply pad keep-outs, in 14 minutes, and ``make
views-check`` passed. Its worst differences were -6.571 ps (SS) and -7.637 ps (FF) on the
output setup of ``scan_out``, -0.423 ps (SS) and -6.292 ps (FF) on the output hold of
``ro_valid``, and within 0.010 ps on every input. Its netlists held 113,278 cells without the
physical ones and 320,708 with them, each equal to the database's.

Views of the layout of commit b5130ff
-------------------------------------

``make views`` and ``make views-check`` in a checkout of commit 32c657c, whose layout flow and
RTL are those of commit b5130ff, after ``make final`` built the final DEF of that commit
(sha256 679bc962...) from synthesis. Both took 667 s together, beside a whole sign-off run, and
``make views-check`` passed::

    build/views/gds/riesa_dni.gds: top cells riesa_dni
    SS input setup: worst difference +0.009 ps at rp_addr[10]
    SS output setup: worst difference -7.050 ps at scan_out[17]
    SS output hold: worst difference -0.412 ps at to_data[47]
    TT output setup: worst difference -0.757 ps at scan_out[17]
    FF output hold: worst difference -5.487 ps at ro_data[11]
    FF output setup: worst difference -8.097 ps at scan_out[28]
    FF: 788 port checks compared, 120 without an arc in either view
    LEF pins: 460 with 941 shapes, database pins: 460, size (439560, 219780), ...
    cells with physical ones: 320829 in that netlist, 320829 in the database
    cells: 112510 in the netlist, 112510 in the database without physical cells
    nets with cell pins: 116573 in the netlist, 116573 in the database
    views-check: PASS

Every input differed by at most 0.009 ps at every corner, and each corner found 458 ports in
both views with no unconstrained endpoint. The outputs read at most 8.1 ps pessimistic (FF,
``scan_out``), within the 9.65 ps of the tolerance.
