Supply pad keep-outs for the clock rule
=======================================

The release layout met every part of the clock routing rule but one: 88 shapes of 61 tree nets
on M6 and M7 stood 0.049 to 0.063 um from a supply pad, against the rule's 0.064 um
(``make clock-layers`` on the layout of commit 864832c, rebuilt on a new machine with the same
result)::

    clock spacing: 35140 tree shapes on M6/M7 against 467267 shapes of other nets, 88 closer than 0.064 um on 61 nets
    FAIL clock_trunk_3_out: M6 shape at (163.344, 109.648) 0.049 um from VSS
    FAIL clock_h2_0_out: M6 shape at (62.672, 50.192) 0.050 um from VSS

Diagnosis
---------

A listing of all 88 pairs showed the same geometry each time. The tree shape is a via landing,
0.035 to 0.054 um long and 0.032 um tall on M6 (0.032 um wide on M7), and the supply shape is
a stack pad of 0.070 by 0.032 um. The two face each other end to end along the layer's
direction, offset across it by a few nanometres, for example::

    clock_h3_18_0_out M6  32.949 130.368 33.003 130.400   VDD 32.825 130.394 32.895 130.426   0.054 um

Both ends are narrower than the end-of-line width of M6 and M7 (0.0375 um), and the router
held them to the end-of-line and corner rules (0.04 to 0.05 um) instead of the rule's spacing.
Along the sides of every wire it kept 0.064 um. Growing the pads themselves would not help,
because the check measures from the metal that is drawn.

Fix
---

``flow/supply_keepouts.tcl``: before detailed routing, every supply shape on M6 and M7 (stack
pads and the metal of supply vias) gets a routing obstruction that covers it and reaches
0.032 um beyond both ends along its layer. The router's least end spacing to an obstruction is
0.032 um, so a tree shape stays at least 0.064 um from the pad. The obstructions lie on the
tracks that the pads take already, so no free track is lost. They stay in the database through
the ECO stage, whose incremental routes also move tree nets, and ``flow/finish.tcl`` removes them
before the final database, DEF and GDS are written.

Results
-------

The stages from routing on were rebuilt (``make final``, commit of this record). The router
counted 331,931 keep-outs and 0 violations after detailed routing and after both ECO rounds;
its count of uncounted markers (DRT-9916, 1,539,727) is the keep-outs' overlap with their own
pads, which are gone in the final database. Sign-off groups:
``signoff run signoff/riesa_dni.toml --only slack,electrical,clocks,routing,ir -j 4 --out
build/signoff_keepout``, all five passed.

============================== =================== =====================
Figure                         release layout [1]  with keep-outs
============================== =================== =====================
tree shapes under 0.064 um     88 on 61 nets       0 of 35,251
tree nets below M6             0 of 738            0 of 738
insertion, clk, SS (ps)        373.6               376.9
skew, clk, SS (ps)             51.7                55.3
port registers to mean (ps)    15.2                17.0
macro pins to mean (ps)        -26.2               -26.5
worst clock slew, SS (ps)      47.8 / 40.2         47.9 / 40.3
setup, SS, func (ps)           +104.0              +122.1
hold, worst (ps)               +4.4 (FF)           +4.2 (FF, func)
IR drop VDD / VSS at TT        1.57% / 1.79%       1.57% / 1.79%
routing violations             0                   0
detailed route time (s)        23                  32
============================== =================== =====================

[1] From the whole sign-off run of ``whole_signoff.rst``, section "Release layout"; the clock
figures there come from ``make clock-report`` on the same layout.

The insertion rose by 3.3 ps and the skew by 3.6 ps, because some tree vias moved off the
shortest point beside a pad. The insertion was already open against its 350 ps limit, and
skew stays well inside 80 ps. The DRC deck and LVS were not run on this layout here; the next
whole sign-off run covers them.
