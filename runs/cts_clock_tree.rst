Clock tree
==========

These runs built the core clock tree of ``flow/cts.tcl`` on the placed design, routed it with
``flow/route.tcl`` and measured it with ``scripts/clock_report.tcl`` on the routed DEF, with
parasitics extracted from the routes. Figures are at SS in mode ``func``, with the long-life
derates. Each build and route took about five minutes on four cores.

Structure
---------

The design has 48,322 flip-flops and 77 clock gates on ``clk``. Synthesis left 13 of the gates
with 1,500 to 4,000 flip-flops each (the circulating registers of the trackers and the
selector), which no gate can drive within the slew limit. Every gate is therefore copied: each
cluster of at most 16 flip-flops behind a gate, within one tap region and 16 um of span, gets its
own copy, which shares the enable and the scan enable of the original. The 5,688 flip-flops that
no gate clocks get a leaf buffer for each cluster. That gives 3,683 leaf drivers, of which 2,961
are gate copies, and every leaf driver clocks its flip-flops directly.

Double width could not be had. The rule's width of 0.064 um is not in the width table of M6 and
M7, whose first widths are 0.032 and 0.16 um, so the router drew every tree wire at 0.032 um and
the layer's own spacing. At 12 ohm per um, an arm of 80 um carries only two buffer loads within
the 50 ps limit at SS, and the tree had to be built for that.

Runs
----

================================================================= ========= ====== ========= ========
Tree                                                              Insertion Skew   Max slew  Pins over
                                                                  (ps)      (ps)   (ps)      50 ps
================================================================= ========= ====== ========= ========
one buffer per H centre, trunk of one buffer, taps of 24          444.9     91.2   120.6     285
same, tree nets held on M6 and M7                                 447.9     91.1   118.4     365
one buffer per arm of the H                                       411.7     65.8   91.3      320
trunk of two buffers, taps of 16                                  418.4     64.9   69.0      87
taps on the tap node instead of amid their leaves                 427.8     72.7   81.1      1,298
third level in groups of four taps, five per arm                  414.9     62.2   60.0      44
bar of the first level cut at its middle, two loads per arm       441.9     62.2   50.7      1
BUFx12f in place of BUFx24 on the H-tree, trunk of two            368.0     60.8   53.0      19
BUFx24 on the trunk and at the macros                             378.4     55.2   51.5      2
trunk of three, four loads on the first-level arms                394.5     45.6   49.3      0
================================================================= ========= ====== ========= ========

The first routed tree drove each H from one buffer at its centre, and the second-level nets,
82 um arms to eight loads, reached 118 ps of slew::

    FAIL SS func clk: slew 120.6 ps at clock_h3_0_1/A
    FAIL SS func clk: 275 more clock pins over 50.0 ps

In the first two runs the nets from the taps into the clock gates were also routed on M2 to M5,
because the router's clock layer range covers only nets that reach no register, and a gate counts
as one. The layer check failed on 176 tree nets. From the second run on, each tree net was
given its range by name through a hook of the tools that ``flow/route.tcl`` sources where make
names one. That hook is not yet in the tools folder, so a build from the repository alone
routes those nets as the first run did.

From the third run on, every arm has a buffer of its own at the node, and the later runs cut the
load of each arm until the slew held. Moving the taps onto the tap nodes lengthened the nets into
the gates and was dropped at once. The last row is the flow's tree: a root, three trunk buffers,
two buffers across each half of the first-level bar, four first-level arms per side, then 2 and
4 loads at the second and third levels, 262 taps of up to 16 leaf drivers, and 22 macro pins on
18 branches of their own.

Result
------

========================================== ============ ============ ==========
Figure                                     SS           FF           Limit
========================================== ============ ============ ==========
insertion, ``clk``                         396.9 ps     277.5 ps     350 ps
flip-flop skew, ``clk``                    46.4 ps      34.1 ps      80 ps
macro pins against the flip-flops' mean    -28.0 ps     -16.1 ps     about -50
worst clock-path slew                      48.4 ps      46.3 ps      50 ps at SS
insertion and skew, ``rp_clk``             80.6, 15.0   51.0, 12.8
tree nets below M6 outside pin access      0 of 393
========================================== ============ ============ ==========

The insertion misses its limit by 47 ps. The path to the latest flip-flop passes eleven cells
(root, three trunk buffers, four H-tree levels, tap and gate copy) at 33 to 49 ps each. The
architecture's 295 ps assumed 0.35 ps per um on double-width wires, and the single-width arms need
a buffer every 55 to 80 um. The macro branches start at the third level and skip two stages, so
the macros are clocked 28 ps ahead of the flip-flops' mean rather than 50.

Open
----

Hold at FF needed about 9,600 buffers over the tree and routing stages, most of them on the scan
paths between neighbouring flip-flops. The insertion limit cannot be met with single-width tree
wires, since the path to the farthest taps is about 610 um long and the slew limit allows an arm
of 55 to 80 um between buffers. It needs a rule whose width the layers' table holds. Sign-off's
equivalence check passed on the first final layout, with the gate copies in it, and its check
``clocks`` passed on the first routed one.

Clock tree on the second grid
-----------------------------

The tree was built again on the grid of ``layout_pdn.rst`` (second grid), first with a rule
whose widths the layers' table holds. Each run is the whole flow from the tree to the final
layout, measured by ``make clock-report`` (SS, mode func; the shift figures are the same).

================================================================= ========= ====== ========= ========
Rule and tree                                                     Insertion Skew   Max slew  Pins over
                                                                  (ps)      (ps)   (ps)      50 ps
================================================================= ========= ====== ========= ========
0.16 um on M6 and M7, 0.072 um spacing; grid ``pdn_rail_straps``  448.6     76.8   85.0      71
0.16 um on M7, double spacing on M6; same grid                    408.3     58.0   53.9      10
double spacing on M6 and M7; grid ``pdn_dense``                   411.7     53.5   66.0      26
0.16 um on M7, M6 at its own width and spacing; same grid         414.5     56.2   66.7      32
same, the grid's M6 pads 0.032 um tall [1]                        403.7     54.0   66.9      21
same, last trunk buffer at the centre driving the bar             394.4     53.3   66.2      26
same, BUFx24 bar, taps within 40 um of span                       405.2     65.5   54.8      10
same tree, on the final grid (run ``final_2``)                    405.2     68.5   55.8      17
================================================================= ========= ====== ========= ========

[1] This layout had 14,991 "rect only" violations on M6, where a redrawn pad met the taller M6
shape of a macro stack's generated via; the macro stacks now take single-cut vias too, and the
next layout routed with none.

The wide rule made the tree slower, and the extracted wires showed why. The bar of the first
level, about 55 um long, had 1,750 to 2,090 ohm where a straight single-width wire has about
700: its route ran 2.7 um on one M6 track, jogged to M7 and back to the next track, at every M9
strap. Under each strap stands a column of supply stacks, one at every rail of the strap's
supply, and their pads on M6 were 0.054 um square. A shape that tall needs 0.072 um of spacing
by the M6 table, so a VDD column leaves free only bands around the VSS rails and a VSS column
only bands around the VDD rails; the bands that both leave are too narrow for a 0.16 um wire
with its spacing (0.304 um), and even a double-spaced or a single-width wire found no common
track in most rows. The grid's stacks now use the technology's single-cut vias, whose metal on
M6 is 0.032 um tall, and its M6 pads are redrawn 0.07 um by 0.032 um; after that the bar's wire
ran straight and its stage took 24 ps. A 0.16 um wire still does not fit (the common band is
0.238 um), so M6 keeps its own width and M7, which runs along the straps, takes 0.16 um. A
double-spaced M6 wire needs 0.16 um with its spacing and might pass on the redrawn pads; that
rule was not built again on them.

With the wires straight, the clock path to the latest flip-flop (``make clock-report``'s corner
without derates, read with OpenSTA on the same parasitics) is eleven cells at 25 to 44 ps each:
root 15, three trunk buffers 33, 31 and 33, first-level centre 28, bar 24, arm 33, second level
30, third level 28, tap 44 and clock gate 30 ps. Wire delay is a few ps a stage, so the
insertion follows the number of stages. The fifth run removed one (the last trunk buffer now
stands at the centre and drives the bar's halves itself), for 394.4 ps. Its worst slews were at
clock gates of the ring-in tracker, whose tap reached round an alignment buffer to leaves 40 um
away on its far side. The last run limits a tap's leaves to 40 um of span and gives the bar
BUFx24: the slews fell to 54.8 ps with 10 pins over 50 ps (the first-level arms), but the 58
more taps load the arms and the insertion rose to 405.2 ps. The flow keeps the last run, whose
slews are nearer their limit.

On the final grid, whose macro stacks take arrays of up to four cuts again, the same tree
measured 405.2 ps, 68.5 ps of skew and 55.8 ps of slew on 17 pins; ``rp_clk`` reached 51.3 ps on
one pin.

Open: insertion (405.2 ps at SS against 350) and clock slew (55.8 ps against 50). Five of the
eleven stages are the trunk and the first level, which carry the clock 320 um from the
northeast corner to the centre and 110 um across the bar; the single-width M6 wires on the
trunk's west leg and on the bar need a buffer every 80 to 110 um. A tree with fewer stages
needs wider wires on M6, which the supply stacks' columns do not let through (see above).

Drive of the H-tree
-------------------

The slew misses of the last run were all on nets whose driver was weak for its load, read from
the extracted tree at SS (each buffer's input slew and fanout):

* the nine arm buffers of the west half hung on one bar buffer (55.6 to 55.8 ps at their
  inputs); the five of the east half on the other bar buffer saw 29.6 ps;
* second-level buffers behind those arms and third-level buffers at the end of long arms (50.0
  to 52.2 ps), all driven by BUFx12f;
* the farthest leaf of ``rp_clk`` (51.3 ps), 90 um from the root at the port.

In the Liberty at SS, BUFx12f, BUFx16f and BUFx24 present the same input capacitance (2.34 fF),
so a stronger H-tree buffer adds no load upstream. Four trees were built from the placed
design (variants of ``flow/cts.tcl``, which the flow did not keep, then the route, ECO and
finish stages), each measured by ``make clock-report``:

================================= ========= ======== ========== ============ ==========
Run (SS, modes func and shift)    Insertion Skew     Worst slew Pins over 50 ``rp_clk``
================================= ========= ======== ========== ============ ==========
last run above                    405.2     68.5     55.8       17           51.3
BUFx24 tree and root, bar split   430.3     63.8     48.1       0            50.6
BUFx16f tree, bar split, rp root  400.4     55.0     46.0       0            48.3
same, second level spread         403.1     60.6     76.3       24           49.0
same, groups 4 um apart           401.7     59.7     47.2       0            49.9
================================= ========= ======== ========== ============ ==========

BUFx24 everywhere met the slew on ``clk`` but is slower below about 50 fF (24.0 ps against
21.5 ps for BUFx12f at 23 fF in the table), and the insertion rose by 25 ps. The second build
keeps BUFx12f at the root and BUFx24 on the trunk and bar, gives the arms and the second and
third levels BUFx16f (as fast as BUFx12f at 23 fF, with 23.0 ps of output transition against
26.0), gives each bar buffer at most five arm buffers (two bar buffers in the west half), and
stands the ``rp_clk`` root halfway between its port and the centroid of its leaves. Every clock
pin is then within 50 ps at SS: the worst are a tap in the ring-in tracker (46.0 ps) and the
``rp_clk`` root's input (48.3 ps), which the port's driver now reaches over the longer wire.
The insertion fell by 4.8 ps and the skew by 13.5 ps; the layout tool's slacks after the ECO
stage were +112.3 ps setup and +4.3 ps hold (were +101.1 and +6.6).

The sign-off command's ``slack``, ``electrical`` and ``clocks`` checks passed on this layout
(``--only ir,slack,electrical,clocks``; worst setup +100.3 ps at SS, hold +5.6 ps at FF in both
modes), but ``ir`` failed: the VDD drop rose to 2.09% (14.7 mV), at a hold buffer beside the
second-level centre of the west half's south arm (113.6, 54.8 um), where the second-level
buffers of five arms stand together and now are BUFx16f. VSS stayed at 1.90%. The layout was
therefore not taken into the flow. From its report::

    FAIL  ir           1 of 2 items passed, 1212 s
    drop/VDD  2.0947 % (at most 2), 14.7 mV at hold36349 (113.589, 54.81)
    drop/VSS  1.9046 % (at most 2), 13.3 mV at clock_macro_1 (272.646, 73.44)

A third build moved each second-level buffer a third of the way towards its third-level centre,
to break up that spot. The arm nets then reached four places around the centre instead of one,
and 24 second-level inputs went over 50 ps (up to 76.3 ps at SS), so it was not carried on to
the IR check. A fourth build kept the second level at its centres but set each arm buffer's
group of second-level buffers 4 um from the next along the bar. Its slews stayed within 50 ps
(47.2 ps, ``rp_clk`` 49.9 ps at the root's input), and ``slack``, ``electrical`` and ``clocks``
passed, but the VDD drop rose to 2.28% (16.0 mV) at a second-level buffer of the west half's
north arm (112.5, 165.0 um)::

    drop/VDD  2.2849 % (at most 2), 16 mV at clock_h2_29 (112.482, 164.97)

The clock slew stays open with the layout of ``final_2``. The four
builds show what limits it: the west half's arms and the second level need a stronger drive than BUFx12f
gives over single-width wires, and the second level's buffers, stacked at their centres, then
draw more current in one place than the grid holds within 2%. A grid with more M8/M9 cuts over
the four second-level centres, or the second level split between two nearby places with an arm
buffer each, are the next things to try.
