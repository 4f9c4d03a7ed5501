Nine-cell trunk
===============

The release tree clocks its latest flip-flop 376.9 ps after the clock source at SS, against the
specification's 350 ps. Its path has ten cells, and three of them (the centre buffer, a bar buffer
and an arm buffer) carry the clock only 55 um each while they fan it out. This record is the
fourth structure: a trunk that fans out along its long hops, so that the centre and bar levels go
and nine cells remain.

Latest path of the release tree
-------------------------------

Read with OpenSTA on the final layout of commit 1784fe7 (the release 1.0 layout) and its
extraction, at SS in mode ``func``. A stage is the cell and the wire to its load on the path.

========= ========== ============ ====== ========== ==============================
Stage     Cell       Delay (ps)   Loads  Wire (um)  Extracted (fF)
========= ========== ============ ====== ========== ==============================
port      BUFx2 [1]  14.4         1      12
root      BUFx12f    36.4         1      108 (M7)   15.6
T1        BUFx12f    34.4         1      107        11.2
T2        BUFx12f    35.0         1      104        12.9
T3        BUFx16f    41.4         6      115        14.8
bar       BUFx16f    37.5         3      63         7.6
arm       BUFx12f    34.4         4      60 (M7)    8.5
h2        BUFx16f    39.9         2      106        12.9
h3        BUFx16f    36.1         4      53         7.4
tap       BUFx16f    34.3         12     32         4.6
leaf      ICGx4      32.9         16     14
total                376.7
========= ========== ============ ====== ========== ==============================

[1] The port's driving cell of the constraints.

The tree wires extract to 0.105 to 0.155 fF per um. Coupling to other nets is 0.1 to 2.5 fF of a
net, most of it between the tree's own parallel nets (the bar nets, the trunk's last two hops),
so a wider spacing could take at most a few percent off the capacitance. M7 wires read the most
(0.145 to 0.155 fF per um), under the M8 straps that lie on every rail.

Budget
------

``scripts/clock_budget.py`` times the latest path as a chain of its cells with distributed wires
and all their loads (``scripts/clock_budget.json``). With the wire values of the release tree it
gives 366.0 ps, 10.9 ps under the measured path, most of it in the h2 and h3 stages, whose routed
wires run longer than their placed length.

The nine-cell trunk: the root drives 108 um of M7 to the turn buffer T1, and T1, T2 and T3 each
drive a hop of about 106 um on M6 that ends in two buffers (T1 to two T2, each T2 to two T3 at
the centre, each T3 to two arm buffers at the west arm site). That gives the eight west arm
buffers, each of which drives up to five second-level buffers. Each T2 also drives a buffer beside
it, and that one a buffer at the east arm site for half of the six east arm buffers.

===================== ======================== ================= ==============
Variant               Hop wires                Latest path (ps)  Worst slew (ps)
===================== ======================== ================= ==============
``release``           as extracted             366.0             45.2
``binary_plan``       13.9 ohm/um, 0.115 fF/um 341.5             46.8
``binary_routed``     16.4 ohm/um, 0.128 fF/um 353.9             56.1
===================== ======================== ================= ==============

At the plan's wire values the trunk met the slew and came to 341.5 ps, about 352 ps once the
model's offset is added. That was worth a build. The variant at the routed values was added after
it.

Build trunk_9a
--------------

Commit 5f18030, ``flow/cts.tcl`` only, stages from the clock tree on rebuilt with ``make final``
(5 minutes), judged by ``make clock-report``, ``make clock-layers`` and ``signoff run
signoff/riesa_dni.toml --only ir,slack,electrical,clocks --out build/so_d9``. A second build of the
same commit gave the same clock report to the last digit.

============================== ===================== =====================
Figure                         release layout        trunk_9a
============================== ===================== =====================
insertion, clk, SS (ps)        376.9                 356.0
skew, clk, SS (ps)             55.3                  68.7
port registers to mean (ps)    17.0                  -32.6 (over 25)
macro pins to mean (ps)        -26.5                 -32.7
worst clock slew, SS (ps)      47.9                  58.2 (10 pins over 50)
clock layers and spacing       pass                  pass
setup, SS, func (ps)           +122.1                +124.6
hold, worst (ps)               +4.2 (FF)             -8.5 (FF, shift)
data slew, worst (ps)          69.2                  83.0 (one pin)
IR drop, VDD / VSS             1.57% / 1.79%         1.57% / 1.79%
============================== ===================== =====================

The slew fails at the ends of the two-load hops::

    FAIL SS func clk: slew 58.2 ps at clock_h1_west_north_2/A
    FAIL SS func clk: slew 57.4 ps at clock_trunk_3_0/A
    FAIL SS func clk: slew 53.9 ps at clock_h1_west_south_0/A

The latest flip-flop is a port register (``u_ti_tracker.s1_j1[1]``), at 356.1 ps:

========= ============ ============
Stage     Delay (ps)   Slew at load
========= ============ ============
port      14.4         33.1
root      38.0         47.8
T1        38.8         49.6
T2        43.1         57.4
T3        41.4         53.8
arm       37.1         42.9
h2        37.4         37.7
h3        35.5         34.3
tap       34.8         31.5
balance   19.3         9.0
leaf      16.2         9.4
========= ============ ============

The hop nets as routed are 108 to 118 um long and extract to 12.0 to 14.9 fF and 1,640 to 2,070
ohm, against 1,283 ohm for the straight M6 wire alone. Their M6 runs change track about twelve
times per hop, each time through two VIA67, and each end adds a stack of vias to the cell pin.
At 16.4 ohm per um a wire of 106 um with two loads costs 41 to 43 ps and 54 to 58 ps of slew,
while with one load it reaches about 110 um within 50 ps. Nine cells cannot cover the 424 um from
the root to the west arm site with a fan-out of eight within the slew limit, and the build shows
that even with the slew broken the tree reads 356 ps. The east half, whose two stages beside the
T2 buffers are short, is clocked 30 ps early, which also breaks the port registers' offset and
moved the hold miss to a west port input.

Builds with straight hops
-------------------------

The review of the structure (``doc/design_review.rst``, "Review of the nine-cell trunk") found that
the hops that broke the slew were the jogged ones: ``clock_trunk_3_2_out`` with 6 VIA67 read 13.7
ohm per um and 49.3 ps, ``clock_trunk_3_3_out`` with 60 read 18.9 ohm per um and 58.2 ps. It also
found the east half clocked 26 ps early (N1) and hold at FF missed on a west input port register
(N2). Four more builds followed.

A first one (not committed) gave M6 three tracks in every row, 0.071, 0.135 and 0.199 um above the
rail, which all pass the supply pads straight. The router still changed track on the hops, and on
the outer tracks it narrowed the tree wires to the default rule at every pad column: insertion
356.0 ps, slew 56.1 ps.

The next three keep one M6 track per row, at the middle of the band, 0.103 um from the pads
(``flow/floorplan.tcl``). M6 then has a fifth of its tracks, and the global router's M6 demand fell
from 241,699 to 79,797 as wires moved to M4. The router counted 0 violations in each.

================================ ========== ========== ========== ==========
Figure                           trunk_9a   trunk_9c   trunk_9d   trunk_9e
================================ ========== ========== ========== ==========
insertion, clk, SS (ps)          356.0      364.9      351.7      349.7
skew, clk, SS (ps)               68.7       61.1       51.3       54.5
port registers to mean (ps)      -32.6      +23.7      -25.6      -26.3
macro pins to mean (ps)          -32.7      -20.0      -25.0      -24.1
worst clock slew, SS (ps)        58.2       52.6       52.7       54.6
clock pins over 50 ps            10         14         12         8
VIA67 per hop net                6 to 60    2 to 12    2 to 17    not read
================================ ========== ========== ========== ==========

``trunk_9c`` delayed the east half by a third buffer, which made it 15 ps late and the latest.
``trunk_9d`` replaced the buffer by a 15-um loop and put the parallel nets of a hop two rows apart
instead of ten. ``trunk_9e`` (commit 14ef7e2) moved the turn buffer 10 um west, so that the root's
wire takes length off the two-load hops, made the h3 and tap buffers BUFx12f and lengthened the
loop to 20 um. Its clock report::

    SS     func   clk          49196      349.7       54.5      -24.1      -26.3       54.6        8
    FAIL SS func clk: port register u_ring_out.ro_spe[1]$_DFF_P_ -26.3 ps from the flip-flops' mean, over 25.0
    FAIL SS func clk: slew 54.6 ps at clock_h3_31_1/A
    FAIL SS func clk: slew 54.2 ps at clock_trunk_2_1/A

With straight hops the two-load hop ends still read 49 to 54 ps, and with a fifth of the M6
tracks some h2 nets, which had held 47.9 ps, rose to 54.6 ps. The insertion moved by up to 15 ps
from build to build with the routing, and the port registers' offset stayed at or over its
limit. ``trunk_9e`` meets the insertion with 0.3 ps to spare while it breaks the slew by 4.6 ps,
so it is not a sign-off layout either. The sign-off groups were run only on ``trunk_9a``.

Other variants in the model
---------------------------

These were timed in the model only, with the hops at the routed values:

* Two root buffers on the port net: the port's driving cell then reads 23.0 ps and 50.8 ps of
  slew at the port.
* The root driving two loads at the turn: 53.6 ps of slew at the end of its M7 wire (0.145 fF
  per um). It would need the M8 straps cut over the root's wire.
* BUFx10 (1.2 fF) in place of BUFx12f at the hop ends: 53.1 ps of slew and 374.7 ps.
* Hops of 95 um with the west arm site moved 31 um east, the root with two loads and its wire at
  0.105 fF per um: 344.6 ps in the model, with 52.8 ps of slew at the arm buffers' loads.

Result
------

The nine-cell trunk is not kept: ``flow/cts.tcl`` and ``flow/floorplan.tcl`` went back to the
release tree and the platform's tracks (commit a63cb0f). The fourth structure's best figure is
349.7 ps at SS (``trunk_9e``), with the clock slew at 54.6 ps against 50 and the port registers
26.3 ps from the mean against 25. What limits it is the wire: as routed, M6 and M7 tree wires
extract to 14 to 19 ohm and 0.11 to 0.15 fF per um, so a hop of about 100 um carries two loads
only at the slew limit, and the fan-out from the root to about 3,700 leaf drivers within 50 ps
then takes ten cells.

Not run on the trunk builds: the whole sign-off, the kit's DRC deck, and the sign-off groups on
``trunk_9c`` to ``trunk_9e``.
