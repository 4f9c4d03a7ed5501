Floorplan and placement
=======================

These runs took the synthesized netlist through ``make place``: floorplan with the scan swap,
power grid, timing-driven global placement, scan stitching, repair of slew and load, legal
placement and the checks that stop the flow. Each took under a minute on four threads. The first
three ran on the netlist of the first synthesis (68,308 cells), the others on the netlist
synthesized after the last RTL changes (66,581 cells, 48,298 registers).

Floorplan
---------

Every scannable flip-flop takes its scan twin before the die is sized, so the 52% counts the
scan cells. The die is 439.02 x 219.51 um, and the core 93,543 um2 inside a 2.16 um margin.

================================ ==========
Figure                           Value
================================ ==========
standard cells, scan included    19,356 um2
macros                           29,325 um2
utilization at the floorplan     52.04%
west band (trackers)             90.6 um
taps and row ends                12,108
================================ ==========

The macros follow the zones of the plan from west to east: ALN in two rows of three with their
pins facing west into 20 um channels and a 45.6 um channel at mid height between the rows, then
the HIST column, CFG at the north and SEL at the south of the next column, and TSI in two
columns of three facing a 28 um channel between them. The east band of 18 um holds the output
registers.

Output registers
----------------

With nothing to hold them, the placer pulled the ring-out registers towards their select logic,
and the wire to the east edge then cost the output budget (run ``place_free_outputs``)::

    u_ring_out.ro_data[37]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   76.2   76.2
    ... 14 buffers ...
    ro_data[37] (out)                                              517.7
    output external delay                          -450.0        484.5
    slack (VIOLATED)                                             -33.2

The registers that drive the ``ro_*`` and ``to_*`` ports are now held in 12 um strips along the
east edge, beside their pins (``place_output_strips``). The same strips for the input registers
on the west edge (``place_input_strips``) pulled the trackers' logic towards the edge and
stretched their circulating registers, so they were dropped:

=================== ======== =========
Run                 WNS (ps) TNS (ps)
=================== ======== =========
free outputs        -33.4    -97.9
input strips        -341.0   -7,057.1
output strips       -24.5    -49.7
=================== ======== =========

Tracker regions
---------------

The trackers hold 40,500 of the 48,300 flip-flops, and the placer spreads them into the ALN
channels and the mid-height channel. Regions that held each tracker's flip-flops in its half of a
110 um west band (``place_tracker_regions``) were too small for them at the target density, and
the worst slack fell to -263.1 ps. The trackers therefore keep no region, and the ALN channels
share their room with them.

Target density
--------------

The slack after placement moves by tens of picoseconds from one random start to the next, so
two targets were compared over three starts each, and three more over one:

======= ====== ======== ========= ================
Density Start  WNS (ps) TNS (ps)  Overflow (edges)
======= ====== ======== ========= ================
0.50    1      -48.7    -121.0    1
0.58    1      +1.5     0.0       0
0.58    2      -28.1    -129.8    1
0.58    3      -125.6   -272.1    0
0.62    1      -42.1    -145.9    0
0.62    2      -77.3    -774.5    6
0.62    3      -32.7    -109.5    10
0.66    1      -25.1    -118.8    13
0.72    1      -16.0    -16.0     16
======= ====== ======== ========= ================

At 0.58 and 0.62 the mean worst slack is the same (-51 ps). The flow takes 0.58, which leaves
more room for the clock tree and the hold buffers in front of the macros, and overflows less.

Result
------

The flow's own run (density 0.58, first start) meets the clock at the placement estimate, and
the global route of the placed design overflows nowhere:

======================================= ===========
Figure                                  Value
======================================= ===========
worst slack, SS, func                   +1.5 ps
total negative slack                    0.0 ps
design area (cells, taps, macros)       50,938 um2
utilization after repair                54.6%
buffers added by repair                 1,754
largest move in legal placement         25.2 um
gcell edges over capacity               0
======================================= ===========

Its latest endpoints are in the ring-in tracker::

    u_ri_tracker.hist_re$_DFF_P_/D (SDFHx1_ASAP7_75t_R)       895.67  894.12    1.54 (MET)
    u_ri_tracker.head_update$_DFF_P_/D (SDFHx1_ASAP7_75t_L)   906.96  894.15   12.81 (MET)

The placement checks passed: no unconstrained endpoint, no constraint without a match, every
macro legal and every supply pin on its net. The early sign-off run judged the taps.

Open
----

The 48,288 scan flip-flops do not fit 32 chains of at most 1,300: the 31 chains on ``clk`` hold
1,555 or 1,556 each, and chain 31 holds the 68 flip-flops on ``rp_clk``. The chains are
stitched as they are, and the floorplan check fails on their length until the register count
or the number of scan ports changes. Hold, the clock tree and IR drop were not run at this
stage.
