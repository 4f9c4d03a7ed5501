Power grid
==========

The grid was built on the floorplan of the synthesized netlist by ``flow/pdn.tcl``, and each
version was checked by the supply connectivity check of the layout tool and by the router's
design-rule checker over the whole grid. The aim is the specification's: rails on M1 and M2,
straps on M8 (horizontal) and M9 (vertical), via stacks between them, macro supply pins (M4)
joined to M8, and nothing on M3 to M7 but the vias' own pads.

Straps parallel to the rails
----------------------------

A single grid holding the rails, the M8 and the M9 straps stopped with::

    [ERROR PDN-0179] Unable to repair all channels.

The grid generator looks for rails without a strap above them on the next strap layer. M8 runs
parallel to the rails, so every rail between two M8 straps counted as such a channel, whatever
the M9 straps did. Narrower M8 straps (0.96 and 0.48 um) failed the same way. Building the rails
and the stacks to M9 first, and the M8 straps in a second pass, gave M8 only over the macros,
because the stacks of the other supply blocked every strap crossing the standard-cell rows.

The grid is therefore built in three passes: the M8 and M9 straps with their vias and the macro
connections, then the rails, then the stacks from the rails to M9 over what the first two left.
Each M8 strap (0.12 um) lies midway between two rails, 0.54 um apart for each supply, so the
stacks rise beside it at the minimum spacing and both supplies have M8 over the whole core.

Via pads on the signal layers
-----------------------------

The first complete grid drew each stack as an array as wide as the M9 strap. Its pads on M3 to
M7 were 1.5 um long, one at every rail under every M9 strap, which would have taken about one
vertical track in six on M3, M5 and M7. The macros' stacks to M8 drew pads 33 um long across
the macros. The stacks are now single cuts with minimum-width metal on M3 to M7, and the
macros also join the M9 straps that cross their supply pins, which gives each macro many more
cuts than the few places where an M8 strap covers a pin.

============= ============================== ===============================
Stacks        Pads on M3 to M7 before        Pads on M3 to M7 after
============= ============================== ===============================
rail to M9    1.5 um, 14 cuts                0.084 um or less, one cut
macro to M8   33 um, up to 291 cuts          one cut
============= ============================== ===============================

Register files off the straps
-----------------------------

After the netlist was synthesized again, the die changed by half a micron and the check
stopped with::

    Cut off from the main part of net VSS: 4 part(s) with 0 cell and 4 block pins
    (first u_ti_tracker.u_hist.u_macro/VSS)
    [ERROR PSM-0069] Check connectivity failed on VSS.

The register files are 8.36 um wide, less than the 10 um pitch of the M9 straps, and their
column had moved to where no VSS strap crossed it. The floorplan now moves that column to the
nearest place where one strap of each supply crosses it whole, within 2.5 um of where the
channels put it.

Result
------

Both supplies are connected at every cell and macro pin, and the router's checker finds no
violation on the grid.

Static IR drop is judged at sign-off, on the workload's power. An estimate was made on the
placed design of run ``place_density_058`` with the layout tool's own analysis: SS Liberty, a
toggle rate of 0.1, the macro powers of the limits, bumps of 16 um every 50 um on each supply,
and the extraction rules' resistance on M8 and M9. It is an estimate on typical-only macro views
and an unbuilt clock tree::

    Total power      : 1.44e-01 W
    Average IR drop  : 8.18e-04 V
    Worstcase IR drop: 3.30e-01 V

The average drop is 0.13%. The worst lies at four clock gates of the tributary-in tracker
(``u_ti_tracker.g_lane[*].u_ring_gate``), each of which drives a whole circulating register
until the tree is built. They sit on one rail between two M9 straps, fed through single-cut
stacks of about 100 ohm. This is to be measured again once the tree has spread that load; if a
drop of this kind remains at clock drivers, those rows need stacks of more cuts.
