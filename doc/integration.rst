Integration notes
=================

These notes are for the chip that places ten ``riesa_dni`` slices, one per 40G ring
interface. The block is one flat level with a fixed outline of 439.56 x 219.78 um, the long
side east-west, and its core lies 2.16 um inside the outline. The ports and registers are in
the interface document, and the behaviour in the specification.

Figures below name the run that made them. Most come from the whole sign-off run of commit
ef666b4, ``make signoff`` in a clean clone of that commit, whose RTL is that of commit fa36b7b
(the function of commit 277e002, with the rings declared as packed arrays), whose layout flow
is that of commit b5130ff and whose constraints are those of commit 0ec11ed (run record "Memory
of the whole sign-off command", run ``h3_reach``). This is called the sign-off run below.
Release 1.1 (commit 188f22e, run record "Release 1.1") is the last release, and its figures
differ from these where the RTL mends, the packed rings and the clock tree's changes since then
moved them.

Pins
----

Signal pins stand on the outline, on M4 on the west and east edges and on M5 on the north and
south edges. The positions are those of the sign-off run's layout, the same as in release 1.1.

====== =========================================================== =====
Edge   Ports                                                       Layer
====== =========================================================== =====
west   ``ri_*`` in the north third, ``ti_*`` in the middle third,  M4
       ``ad_*`` in the south third
east   ``ro_*`` in the north half, ``to_*`` in the south half      M4
north  ``rp_*`` and ``rp_clk`` above the register port (x = 274    M5
       um), ``rst_n`` and ``clk`` at the northeast corner (x =
       429.6 and 433.5 um)
south  ``scan_in[i]`` and ``scan_out[i]`` side by side, one slot a  M5
       chain from west to east, ``scan_en`` at the centre
====== =========================================================== =====

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, which run north-south over the
whole height.

Views
-----

``make views`` builds the hand-off views into ``build/views`` from the final layout.

=================== =====================================================================
View                Content
=================== =====================================================================
GDS                 the layout merged with the PDK's cell GDS
LEF                 the abstract: outline, pins and the blocked layers
Liberty             one view for each of SS, TT and FF, each written in a session of its
                    own from an SDC without ``set_driving_cell``
netlist             two netlists, one with the physical cells (taps, fill, decap) and one
                    without
SPEF                one file for each corner, from the sign-off extraction
SDC                 the mode SDCs (``func`` and ``shift``) and a boundary SDC
=================== =====================================================================

Each Liberty view is written with only its own corner loaded, because a session with several
corners gives the fast view the slow corner's clock-to-output, which would hide hold misses
at the chip. The SDC of the views sets no driving cell, so that the clock port's driver is
not counted into every arc, and the chip applies its own drivers. ASAP7 has one set of
extraction rules, so the three corners are extracted alike.

The LEF abstract has the outline, the 458 signal pins with their shapes (M4 on the west and
east edges, M5 on the north and south edges) and obstructions over the whole outline on M1 to
M8. M8 carries the block's horizontal supply straps, so it is blocked too. ``VDD`` and ``VSS``
are pins on M9, one rectangle for each of the block's M9 straps.

The model writer puts the derates into the input checks but leaves them out of the
clock-to-output arcs. Each corner's boundary SDC therefore derates the Liberty cell by that
corner's largest late and smallest early factor, and it moves every port budget from the mean
register arrival to the clock at the port. A chip must time each Liberty view together with
its own corner's boundary SDC, because without its derate lines the outputs read up to 61 ps
optimistic at SS. ``make views-check`` reads the LEF and Liberty back at an empty top and
compares every port with the block's own timing on the same SPEF. It allows 0.5 ps either way
on inputs, and on outputs 0.5 ps optimistic and 1% of the ``clk`` period pessimistic. The run
record of the views gives the figures at each corner and what the check leaves out (the
resets and clock ports, mode ``shift``, and the LEF against the GDS).

Long-life set-up
----------------

The block is built and timed for the long-life grade. ``flow/longlife_setup.tcl`` writes the
grade's copies of the installed ASAP7 files into ``build/kit``, and ``make setup`` runs it. A
chip flow runs the same script with ``FLOW_HOME`` set to its ORFS installation and an output
folder as its argument (``tclsh flow/longlife_setup.tcl build/kit``), so that the chip is
timed with the same views. Every change only tightens the installed files, so the PDK's decks
still apply.

============== =============================== ===============================================
Item           File in ``build/kit``           Change against the installed PDK
============== =============================== ===============================================
cell Liberty   ``lib/asap7sc7p5t_*.lib.gz``    the SS, TT and FF NLDM views of RVT, LVT and
                                               SLVT (AO, INVBUF, OA, SIMPLE, SEQ), with every
                                               ``max_transition`` above 80 ps lowered to 80 ps
macro Liberty  ``lib/fakeram*.lib``,           the macros' typical views, in ns, with
               ``lib/fakeregfile*.lib``        ``max_transition`` lowered to 0.080 ns
technology LEF ``lef/asap7_tech_longlife.lef`` the clock routing rule ``clock_tree_2s`` added
                                               (M6 and M7 at 0.032 um width and 0.064 um
                                               spacing, with VIA56 and VIA67)
derates        ``derate_SS.sdc``,              the aging and variation derates of each corner,
               ``derate_TT.sdc``,              which the mode SDCs read through the boundary
               ``derate_FF.sdc``               SDC
file lists     ``kit.tcl``                     the paths that the flow's scripts read
============== =============================== ===============================================

The derates are set per corner:

====== ============== ============== ==================== ===================
Corner Cells          Nets           Clock-path cells     Macros
       (early, late)  (early, late)  (early, late)        (early, late)
====== ============== ============== ==================== ===================
SS     0.95, 1.113    0.95, 1.05     as cells             0.90, 1.166
TT     0.95, 1.05     0.95, 1.05     as cells             0.90, 1.10
FF     0.95, 1.05     0.95, 1.05     0.9215, 1.0815       0.90, 1.10
====== ============== ============== ==================== ===================

The SS late cell derate is the 5% on-chip variation with 6% of aging over twenty years (1.05
x 1.06). Aging only slows a cell, so the early side keeps 5%. At FF the clock-path cells take
3% more both ways, because the branches of a tree age unequally. The macros have only a
typical view and take 10% both ways, with the aging on the SS late side.

Clock
-----

``clk`` enters at the northeast corner, beside the chip's timing block. A root buffer at the
port drives the trunk south and then west to the centre of the block, and an H-tree reaches
the taps and leaf drivers (specification, Clock tree). The chip must allow for the insertion
and skew that ``make clock-report`` measured in the sign-off run over every flip-flop and macro
clock pin of ``clk``:

====== ============== =========
Corner Insertion (ps) Skew (ps)
====== ============== =========
SS     369.6          51.2
TT     287.2          41.5
FF     258.0          38.1
====== ============== =========

The insertion at SS is over the specification's 350 ps and stands open in the pending list.
The tree has ten cells from the port to a flip-flop, and no nine-cell tree held the 50 ps
slew limit (specification, Clock tree; a nine-cell trunk read 349.7 ps at best, with 54.6 ps
of slew). The worst clock slew at SS was 49.1 ps. The macros
are clocked 23.7 ps ahead of the flip-flops' mean at SS. Modes ``func`` and ``shift`` give the
same figures, because the clock paths do not depend on ``scan_en``.

``rp_clk`` enters on the north edge above the register port and has a small tree of its own
(a root, a buffer at the centroid of its leaves and at most five leaf buffers). In the sign-off
run it had 104.3 ps of insertion and 12.4 ps of skew at SS, 75.4 and 9.0 ps at TT, and 63.0
and 7.4 ps at FF.

The two clocks are asynchronous. In scan shift both run at 10 ns.

Port budgets
------------

Every budget counts from the mean arrival of the port's clock at the block's registers, not
from the clock port. An input delay is the time that the chip uses outside the block before
the pin, and an output delay the time that it needs after the pin. The sign-off command gives
these mean arrivals in the sign-off run, the same in modes ``func`` and ``shift``:

====== ============ ===============
Corner ``clk`` (ps) ``rp_clk`` (ps)
====== ============ ===============
SS     320.0        89.3
TT     252.4        66.3
FF     222.2        54.9
====== ============ ===============


========================================= ====== ====== ========= =========
Ports                                     Mode   Clock  Input     Output
                                                        max, min  max, min
                                                        (ps)      (ps)
========================================= ====== ====== ========= =========
``ri_*``, ``ti_*``                        func   clk    400, 0
``ad_*``                                  func   clk    500, 0
``ro_*``                                  func   clk              450, 0
``to_*``                                  func   clk              400, 0
``rp_req``, ``rp_we``, ``rp_addr``, ...   func   rp_clk 4,000, 0
``rp_ack``, ``rp_rdata``                  func   rp_clk           4,000, 0
buses, ``scan_en``, chains 0 to 30        shift  clk    4,000, 0  4,000, 0
register port and chain 31                shift  rp_clk 4,000, 0  4,000, 0
========================================= ====== ====== ========= =========

Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output loads 10 fF. These are the
specification's limits, and the boundary SDC sets them. In mode ``func`` the scan inputs are
held at 0 and the scan outputs are bounded by one ``clk`` period (964.5 ps), since they have
no budget there. Mode ``shift`` leaves ``scan_en`` free, so the chip's shift timing covers the
scan paths and the functional paths at 10 ns alike. The resets carry no input delay. The path from each reset port to every
synchronizer that it feeds is bounded by one ``clk`` period, counted without clock latency.
The period of ``clk`` is 964.5 ps with 30 ps of setup and 8 ps of hold uncertainty, and
``rp_clk`` is 10 ns.

Bus timing
----------

Ring-in sets the timing of both outputs. Ring-out follows ring-in by 5 cycles and
tributary-out by 168 cycles, so a ring's delay budget gets 5 cycles (4.8 ns) from each slice
that it passes through. The add bus must be built in ring-in's timing, with ``ad_col`` in the
same cycle as ``ri_col``. Tributary-in has a phase of its own, and the delay alignment accepts
a primary that leads the secondary by 64 to 10,200 cycles (62 ns to 9.8 us).

AIS-P form
----------

Every bus carries AIS-P as all-ones bytes with ``P_spe`` and ``P_j1`` low. The framers that
drive ring-in, tributary-in and add must send AIS-P in this form, because the trackers
detect AIS-P from it and not from H1 and H2, which the bus does not mark. A slot with no SPE
mark and other bytes is taken as loss of pointer.

Selected slots
--------------

A slot in select mode that carries the primary keeps the primary's own frame. Its SPE and J1
marks are those of the primary, delayed. Its transport overhead columns therefore do not
fall on ring-out's row columns 0 to 2, and the downstream framer must take the SPE marks
from the bus rather than from ring-out's row column.

Tributary-out slots that drop nothing carry ``8'h00`` with no marks.

Resets
------

The two resets are asserted asynchronously, active low, and released through a two-stage
synchronizer in their own domain. Each can be asserted alone.

============ ================= ==========================================================
Reset        Minimum length    Effect alone
============ ================= ==========================================================
``rst_n``    4 ``clk`` cycles  resets the core and clears ``rp_ack`` at once, holding it
                               low. After release, initialization runs for 256 cycles,
                               and no request is acknowledged before it ends
                               (STATUS.init_done). A request still high then is executed
                               from the start.
``rp_rst_n`` 3 ``rp_clk``      clears the register port and drops ``rp_ack``. The core
             cycles            sees it within 3 ``clk`` cycles and abandons a request that
                               it has not started. The core and its traffic run on.
============ ================= ==========================================================

Ring-out and tributary-out squelch from ``rst_n`` until the second ring-in column start after
initialization ends. A request made while either reset is asserted waits until both are
released and initialization has ended. The interface document gives the outcome of every
case.

Scan
----

``scan_en`` at 1 selects shift for all 32 chains, from ``scan_in[i]`` to ``scan_out[i]``.
Both clocks run at 10 ns (100 MHz) in shift, and the ports are timed in mode ``shift``
against them. Chain 31 holds the 67 flip-flops of ``rp_clk`` and shifts on ``rp_clk``. The
other chains shift on ``clk``, and no chain mixes clocks. The chains were stitched by
location after placement and hold at most 1,662 flip-flops, and the longest in the sign-off
run held 1,589.

The scan flip-flops have only an inverting output, so a chain with an odd number of
flip-flops inverts its data. The flow writes the chain list (``build/place/scan_chains.txt``)
with each chain's clock and length. Thirteen flip-flops are not scanned: the 12 of the
four reset synchronizers and the two clock-crossing synchronizers, and ``rp_ack``, whose clear
is asynchronous. ``scan_en`` must be 0 in functional operation, and it also
opens every clock gate while it is 1.

Power
-----

Standard-cell rails are on M1 and M2, and the straps on M8 (horizontal) and M9 (vertical,
1.6 um wide, one strap of each supply every 5.4 um). The block's grid assumes that the chip
feeds each rail from bumps on M9 50 um apart, VDD and VSS interleaved, with VDD bumps centred
at (12.5 + 50i, 12.5 + 50j) um and VSS bumps at (37.5 + 50i, 37.5 + 50j) um from the block's
south-west corner. Each bump has a pad of 16 um by 16 um that lands on the M9 straps of its
supply beneath it. The sign-off command's static IR analysis was fed at these points.

The specification allows 2% of static drop per rail at TT, and this is the block's share of
the chip's IR-drop budget. The drop of the chip's own grid and bumps up to the pads adds to
the block's, so the chip must keep its part within its budget less the block's figures:

==== ============= ============ ===============
Rail Drop (mV)     Drop (%)     Limit (%)
==== ============= ============ ===============
VDD  10.9          1.56         2.0
VSS  12.5          1.79         2.0
==== ============= ============ ===============

These are the sign-off run's figures at 244.5 mW (TT, the testbench's workload).

Keep-outs and layers
--------------------

Signals may use M1 to M7 inside the outline, and the sign-off run's floorplan check found
them on M2 to M7, with the clock tree on M6 and M7. M8 and M9 carry only the supply straps.
The chip therefore routes no signal over the block, and its only use of the block's area is
to land the bumps' pads on the M9 straps of their own supply. The LEF abstract blocks M1 to M8
over the whole outline and leaves M9 to the supply pins. The block needs no keep-out outside its
outline, because its rows end 2.16 um inside the edge.
