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

============================================================= ========= ====== ========= ========
Tree                                                          Insertion Skew   Max slew  Pins over
                                                              (ps)      (ps)   (ps)      50 ps
============================================================= ========= ====== ========= ========
one buffer per H centre, trunk of one buffer, taps of 24      444.9     91.2   120.6     285
same, tree nets held on M6 and M7                             447.9     91.1   118.4     365
one buffer per arm of the H                                   411.7     65.8   91.3      320
trunk of two buffers, taps of 16                              418.4     64.9   69.0      87
taps on the tap node instead of amid their leaves             427.8     72.7   81.1      1,298
third level in groups of four taps, five per arm              414.9     62.2   60.0      44
bar of the first level cut at its middle, two loads per arm   441.9     62.2   50.7      1
BUFx12f in place of BUFx24 on the H-tree, trunk of two        368.0     60.8   53.0      19
BUFx24 on the trunk and at the macros                         378.4     55.2   51.5      2
trunk of three, four loads on the first-level arms            394.5     45.6   49.3      0
============================================================= ========= ====== ========= ========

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
