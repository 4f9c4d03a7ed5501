Clock tree and grid redesign
============================

These builds carry the design of the specification's sections "Clock tree" and "Power grid":
the rule ``clock_tree_2s`` (0.032 um wide, 0.064 um spacing on M6 and M7), stacks at every
rail end beside a macro halo and around the tree's nine sites, and a ten-cell tree with a
BUFx12f trunk. Each build is the whole flow to GDS on four or eight threads (four to eight minutes), then
``make clock-report``, ``make clock-layers`` and ``signoff run signoff/riesa_dni.toml --only
ir,slack,electrical,clocks -j 4`` with an ``--out`` of its own. Clock figures are at SS with
the long-life derates, the same in modes func and shift.

Spacing check
-------------

``make clock-layers`` now measures, on the layout database, the distance from every shape of a
tree net on M6 and M7 (wires and via landings) to every shape of another net on the same
layer, the supply stacks included, and fails below 0.064 um. It finds the tree nets by walking
from the clock ports. On the layout of ``final_2``, whose M6 tree wires have the layer's own
spacing, it failed as it must::

    clock layers: 477 tree nets of clk, rp_clk checked in build/final/riesa_dni.def
    clock spacing: 33805 tree shapes on M6/M7 against 403123 shapes of other nets, 2449 closer than 0.064 um on 407 nets
    FAIL clock_tap_3_3_4_out: M6 shape at (206.028, 95.696) 0.032 um from net2536
    FAIL clock_tap_0_4_4_out: M6 shape at (51.152, 129.168) 0.032 um from clock_h3_18_0_out

The layer half of the check was rewritten with it and failed again on a copy of that DEF with
one 52 um M6 segment of ``clock_h1_west_bar_out`` moved to M3::

    FAIL clock_h1_west_bar_out: 52.4 um below M6 outside pin access

Builds
------

=========================== ============ ============ ============ ============ ============
Figure                      ``final_2``  grid_tree_1  grid_tree_2  grid_tree_3  grid_tree_5
=========================== ============ ============ ============ ============ ============
commit                      6047c96      464478a      681af1a      763149b      a440818
insertion, clk (ps)         405.2        371.6        379.6        377.5        374.1
flip-flop skew, clk (ps)    68.5         49.6         52.4         52.5         51.0
macro pins to mean (ps)     -28.0        -23.3        -50.7        -26.3        -24.4
port registers to mean (ps) not measured -33.5        -35.3        -20.5        -19.2
worst slew, clk (ps)        55.8 (17)    52.8 (4)     86.4 (16)    52.6 (3)     51.2 (2)
worst slew, rp_clk (ps)     51.3 (1)     47.4         51.5 (2)     40.1         37.7
tree nets below M6          0 of 477     0 of 588     0 of 588     not run      0 of 712
tree shapes under 0.064 um  2,449        100          98           not run      89
IR drop VDD at TT           1.99%        1.56%        1.56%        1.56%        1.56%
IR drop VSS at TT           1.91%        1.78%        1.78%        1.78%        1.78%
setup, func SS (ps)         +96.7 [1]    +121.0       +89.6        +78.4        +90.4
setup, func TT and FF (ps)  +223.6,      +232.5,      +214.8,      +209.9,      +225.8,
                            +265.8       +270.8       +258.0       +256.0       +269.3
hold, func SS, TT, FF (ps)  not kept     +29.5,       +29.2,       +28.1,       +29.7,
                                         +16.9, +5.1  +16.6, +4.8  +18.0, +6.3  +19.0, +6.9
hold, shift SS, TT, FF (ps) +1.5 (FF)    +30.2,       +32.2,       +28.1,       +29.7,
                                         +16.9, +5.1  +16.6, +4.8  +18.1, +6.3  +19.0, +6.9
electrical                  pass         pass         fail [2]     pass         pass
=========================== ============ ============ ============ ============ ============

Counts in brackets are the clock pins over 50 ps. Setup in mode shift has over 5.5 ns in
every build. [1] From the whole sign-off run (``runs/whole_signoff.rst``). [2] The two clock
pins of the ring-in HIST register file at 86.4 ps against the 80 ps that the check holds
every pin to. The port-register offset of grid_tree_1 was read with the clock report of
e79aa94 on that layout. The clock layer check was not run on grid_tree_3, whose layout was
overwritten before it. Builds grid_tree_4 and grid_tree_6 stopped at the ECO stage's slew
report (below) and were not measured further.

grid_tree_1
~~~~~~~~~~~

The rule and the grid work as designed. The trunk wires run straight on M6 and M7, and the
tree nets extract to 0.119 to 0.134 fF per um (0.129 on the trunk), against the 0.13 of the
budget and the 0.115 that 350 ps needed. The static drop fell from 13.9 to 10.9 mV on VDD. The
row ends and the tree's sites read 6.5 mV or less, and the four HIST register files are now the
worst points on both rails::

    drop/VDD  1.561 % (at most 2), 10.9 mV at u_ri_tracker.u_hist.u_macro (279.904, 200.544)
    drop/VSS  1.7757 % (at most 2), 12.4 mV at u_ti_tracker.u_hist.u_macro (279.904, 18.72)

The latest flip-flop (``u_ti_tracker.g_lane[5]``, at the west edge) sees 371.6 ps, 10 ps more
than the budget. Every stage is 1 to 4 ps slower than budgeted, and the centre buffer drives
six bar buffers, not five, because the tap groups gave 16 arm buffers. Four clock pins missed
the slew::

    FAIL SS func clk: slew 52.8 ps at clock_tap_2_5_1/A
    FAIL SS func clk: slew 51.5 ps at clock_h3_47_0/A

Both are ends of long nets with a BUFx12f driver: an h3 net that reaches from the east side of
ALN lane 0 round to taps on its west side (71 um of span), and an h2 net of 104 um whose two h3
buffers were pulled 20 um west towards their taps. The router kept the rule's spacing along
every wire, but 100 via landings on M6 and M7 (68 of them within 4 um of a cell of their own
net) stand 0.050 to 0.063 um end to end from a supply pad::

    FAIL clock_h2_7_out: M6 shape at (105.872, 62.096) 0.050 um from VSS

These ends are narrower than the layer's end-of-line width (0.0375 um), and the router holds
them to the end-of-line rule instead of the rule's spacing. The review of the design was read
after this build. It confirmed the slew and insertion misses and gave the macro lead (C7) and
the port registers (C9) as further faults, which the clock report measured on this layout.

grid_tree_2
~~~~~~~~~~~

The macro buffers moved to the h2 nets (review C7) and the h2 and h3 buffers became BUFx16f.
The macros now lead by 50.7 ps, but each macro clock pin loads 25 fF, and a BUFx24 halfway
between an h2 node and its macro left 25 to 50 um of wire in front of 25 or 50 fF::

    FAIL SS func clk: slew 86.4 ps at u_ri_tracker.u_hist.u_macro/rclk
    FAIL SS func rp_clk: slew 51.5 ps at port_clock_leaf_2/A

The h2 nets that took a macro branch grew slower, and the insertion rose to 379.6 ps. The
ring-in HIST pins also broke the 80 ps of the sign-off ``electrical`` check. The ``rp_clk``
root at its port failed as review C2 had found on ``final_2``. Setup at SS fell by 31 ps on a
path from ``ad_j1[1]``, since the port registers run 35 ps ahead of the mean.

grid_tree_3
~~~~~~~~~~~

Three fixes followed from grid_tree_2. The macro buffers stand beside their pins, driven from
the nearest h3 net, since no h2 net carries a further branch of 50 to 160 um within the slew
limit. ``rp_clk`` gained a BUFx12f at the centroid of its leaves (review C2). Each leaf buffer
with a port register got a BUFx6f in front of it, because those leaves carry one or two
flip-flops and their stage takes 17.7 ps, against 32.2 ps for a gate copy with sixteen.
The port registers came within 20.5 ps of the mean and the ``rp_clk`` slew fell to 40.1 ps,
but one of the balanced clusters held sixteen flip-flops of which only one was a port
register, and it became the latest sink::

    clock_balance_2624 BUFx6f (255.0, 117.5) fanout 1   in 335.7  out 354.3
    clock_leaf_2624    BUFx6f (254.7, 117.7) fanout 16  in 354.6  out 375.9

The four sign-off groups passed on this layout. Setup at SS fell to +78.4 ps on the add input
path (``ad_data[6]`` to ``u_ring_out.add1_data[6]``), whose cause was not analysed. The h3
net round ALN lane 0 still read 52.6 ps with a BUFx16f, since its length and not its driver
sets the slew there. Its planned place fell on the macro, and the search for a free
point took it to the macro's east edge, away from its taps.

grid_tree_4
~~~~~~~~~~~

Ungated port registers were clustered apart from the other flip-flops, so that the balance
buffer delays only them. The third-level buffers whose planned place fell on a macro were
moved to their taps' centroid. That lengthened the h2 nets of every such buffer, and the
ECO stage's extracted slew at SS showed 13 h3 inputs over the limit::

    clock_h3_35_1/A                        50.00   65.64  -15.64 (VIOLATED)
    clock_h3_14_0/A                        50.00   61.51  -11.51 (VIOLATED)

The clock report and sign-off were not run on it, and the next build put the h3 buffers back.

grid_tree_5
~~~~~~~~~~~

This is the flow's tree (a440818): the grid_tree_3 tree with the port registers clustered
apart. The balanced clusters hold only port registers, the latest sink is again a gated
flip-flop at the west edge (374.1 ps), and the port registers sit within 19.2 ps of the mean.
The h3 net round ALN lane 0 leaves two taps just over the limit::

    FAIL SS func clk: insertion 374.1 ps over 350.0
    FAIL SS func clk: slew 51.2 ps at clock_tap_2_5_1/A
    FAIL SS func clk: slew 50.3 ps at clock_tap_2_5_0/A

The four sign-off groups passed on it. The worst setup path at SS no longer starts at a
port (+90.4 ps, ``u_init.init_active`` to ``u_selector.work_next[0]``), the port registers
sit within 14.9 ps of the mean by the ``clocks`` check, and hold at FF is +6.9 ps on the
register port's write data::

    drop/VDD  1.5609 % (at most 2), 10.9 mV at u_ri_tracker.u_hist.u_macro (279.904, 200.544)
    drop/VSS  1.7767 % (at most 2), 12.4 mV at u_ti_tracker.u_hist.u_macro (279.904, 18.72)
    slew/func/SS  0 pins over; worst hold37223/Y 0.06969 ns (at most 0.08)
    port_skew/func/SS/clk  0.0149 ns (at most 0.048225), u_ri_tracker.s1_data[40]$_DFF_P_/CLK

The clock layer check found 712 tree nets, none below M6 outside pin access, and 89 via
landings under 0.064 um, all of them from a supply pad. The SLVT share is 5.1%.

grid_tree_6
~~~~~~~~~~~

A last build placed a blocked h3 buffer at the nearest free point or at the first free point
on the way to its taps, whichever needed less wire from its h2 buffer and to its taps. It was
built from grid_tree_5 and not committed. Six h3 inputs went over the limit at the ECO stage
(up to 57.6 ps at ``clock_h3_32_0/A``), so every h3 moved towards its taps lengthens an h2 net
that is already at the limit.

Open
----

* Insertion is 374.1 ps at SS against 350 ps. Ten cells of 24 to 38 ps stand between the port
  and a flip-flop, and the trunk alone takes 107 ps for 320 um. The tree wires extract to 0.12
  to 0.13 fF per um with double spacing, not the 0.115 that the budget needed, and every stage
  is 1 to 4 ps slower than the placed model. Within ten cells no further stage can go.
* Two taps behind ``clock_h3_29_0`` reach 51.2 and 50.3 ps. Its planned place falls on ALN lane
  0, and the nearest free point is the macro's east edge, across the macro from three of its
  four taps. Moving it, in two ways, broke the slew on the h2 nets instead.
* About 90 via landings of the tree on M6 and M7 stand 0.050 to 0.063 um from a supply pad.
  The router holds line ends narrower than 0.0375 um to the end-of-line rule, not to the
  clock rule's spacing. Every tree wire keeps 0.064 um along its sides.
* The macros lead the flip-flops by 24 ps, not the 50 ps of the plan (review C7). Driving them
  from the h2 nets gave 50.7 ps but 86 ps of slew at the HIST pins.
* Not checked: electromigration of the 0.032 um tree wires, and the router's checker on the
  grid alone, which does not report a short or spacing fault between the two supplies (tried
  on the pdn database with a VSS shape drawn over a VDD pad). The grid's connectivity check and
  the routed layout's violation count (0 after the ECO stage in every build) were the checks
  that ran.
