Floorplan and placement
=======================

These runs took the synthesized netlist through ``make place``: floorplan with the scan swap,
power grid, timing-driven global placement, scan stitching, repair of slew and load, legal
placement and the checks that stop the flow. Each took under a minute on four threads. The RTL
changed while they ran, so they used three netlists: the first three runs the first synthesis
(68,308 cells), the density runs a later one (66,581 cells, 48,298 registers), and the runs from
``place_repair`` on the latest (66,918 cells, 48,370 registers).

Floorplan
---------

Every scannable flip-flop takes its scan twin before the die is sized, so the 52% counts the
scan cells. On the latest netlist the die is 439.56 x 219.78 um, and the core 93,777 um2 inside
a 2.16 um margin.

================================ ==========
Figure                           Value
================================ ==========
standard cells, scan included    19,408 um2
macros                           29,325 um2
utilization at the floorplan     51.97%
west band (trackers)             95.6 um
taps and row ends                12,124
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

Setup repair
------------

On the latest netlist the same flow fell to -76.2 ps (``place_density_058_new``). The worst path
runs from the ring-in input register ``u_ri_tracker.s1_spe[1]`` through five buffers of wire
(about 290 ps) to the head logic of a circulating register, which lies where the register's 128
stages are. Global placement alone leaves such paths to chance, so the placement now ends with
a setup repair against its own wire estimate, without pin swaps, so that the logic keeps its
form, and without register copies, so that the equivalence check still pairs every register:

===== ================ =================
Start WNS without (ps) WNS with (ps)
===== ================ =================
1     -76.2            +31.5
2     -77.6            +73.6
3     +3.7             +29.8
===== ================ =================

The equivalence check of ``make equivalence LAST_STAGE=place`` proved the repaired placement of
``place_repair`` equal to the RTL. Each repair resized about 17,000 cells, a third of them to another threshold voltage, and
added about a thousand buffers net. The area grew by 80 um2.

Scan chain wire
---------------

The first stitching walked each half of a strip by height alone, so neighbours in a chain could
lie 7 um apart across the strip. Walking each half in bands four rows high, east and west in
turn, cut the chain wire from 115 mm to 64 mm, with the same slack.

Result
------

The flow's own run on the latest netlist (``place_repair``) meets the clock at the placement
estimate by 31.5 ps, and its global route is over capacity at one gcell edge, by one track:

======================================= ===========
Figure                                  Value
======================================= ===========
worst slack, SS, func                   +31.5 ps
total negative slack                    0.0 ps
design area (cells, taps, macros)       51,069 um2
utilization after repair                54.6%
largest move in legal placement         21.4 um
gcell edges over capacity               1 (1 track)
======================================= ===========

Its latest endpoints are in the configuration table::

    u_config.cfg_head[87]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  893.59  862.11   31.48 (MET)
    u_config.cfg_head[95]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  893.71  851.74   41.96 (MET)

This run read the functional constraints as committed before b62af33. That commit bounds the
scan ports by a maximum delay alone, which gives the scan inputs no arrival, and with it the
placement checks stop on the 32 SI pins that the scan inputs drive (the flow on the netlist of
that time reached -47.9 ps before the check)::

    ERROR: placement check: 32 unconstrained endpoints, first: {u_delay_align.u_lane4.prim_byte[5]$_DFF_P_/SI} ...

The scan inputs need an input delay (or another arrival) in ``func`` for these pins to be timed.

The placement checks passed: no unconstrained endpoint, no constraint without a match, every
macro legal and every supply pin on its net. The early sign-off run (``signoff run --early`` on
the DEF of ``place_density_058``) passed the taps, the exceptions and the constrained endpoints,
and failed only ``sdc``, because the limits give the scan ports no budget in ``func``::

    fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 28 more: no [[timing.port]] gives input_ns


Open
----

The 48,360 scan flip-flops do not fit 32 chains of at most 1,300: the 31 chains on ``clk`` hold
1,557 or 1,558 each, and chain 31 holds the 68 flip-flops on ``rp_clk``. The chains are
stitched as they are, and the floorplan check fails on their length until the register count
or the number of scan ports changes. Hold, the clock tree and IR drop were not run at this
stage.
