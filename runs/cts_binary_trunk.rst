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

Second build, M6 tracks in the rows' bands
------------------------------------------

To take the jogs out, a build (not committed) gave M6 three tracks in every row, 0.071, 0.135
and 0.199 um above the rail, which all pass the supply pads straight. The router still changed
track on the hops, and on the outer tracks it narrowed the tree wires to the default rule at
every pad column. Insertion 356.0 ps, slew 56.1 ps. The platform's tracks were kept.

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

The nine-cell trunk is not kept: ``flow/cts.tcl`` went back to the release tree (commit d778b83).
The fourth structure's best figure is 356.0 ps at SS with the clock slew broken. What limits it is
the wire: as routed, M6 and M7 tree wires extract to 16 to 18 ohm and 0.11 to 0.15 fF per um, so
a 106-um hop carries only one load within 50 ps, and the fan-out from the root to about 3,700 leaf
drivers then takes ten cells.

Not run on trunk_9a: the whole sign-off, the kit's DRC deck, and the mode ``shift`` repairs for
the new hold miss.
