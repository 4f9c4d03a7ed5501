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

Second grid: straps on every rail
---------------------------------

The sign-off of the first final layout (``final_signoff.rst``) read a static drop of 39.1% on
VDD and 26.1% on VSS, 274 mV at a HIST register file. Its report showed three causes: the
macro pins' stacks to M8 had largely failed to build (the grid generator treats shapes of an
earlier pass as obstructions, even on the same net), the 0.12 um M8 straps between the rails
carried the current across the rows on a few thin wires, and each bump fed one point of one
strap. ``flow/pdn.tcl`` was written anew:

* one pass of the grid generator draws the M1 and M2 rails, the M9 straps, the stacks from each
  rail to each M9 strap of its supply, and the stacks from the macro supply pins (M4) to the M9
  straps over them, so that no stack is blocked by an earlier pass;
* the M8 straps are drawn afterwards, one on each rail and of the rail's supply, from the left
  to the right edge of the core, over the macros too; each stops 0.06 um short of a shape on M8
  of the other supply, or of its own supply where that shape is not wholly inside the strap;
* where an M8 strap crosses an M9 strap of its supply with no stack there (over the macros),
  V8 cuts 0.38 um apart join them;
* the bumps are modelled as pads of 16 um that land on every M9 strap of their supply beneath
  them, with feed points 4 um apart (``scripts/bump_sources.py``).

The drop was judged by sign-off's own check (``signoff run ... --only ir``) on the final layout
of each version. The power is that of the workload at TT, 241 mW in all.

======================== ============ ========== ========== ================ ==================
Run                      M9 straps    M8 straps  V8 over    Drop VDD         Drop VSS
                         (each supply)           macros
======================== ============ ========== ========== ================ ==================
final_signoff            1.6 um, 10   0.12 um,   no         39.1%, 274 mV    26.1%, 182 mV
                         um apart     between
                                      rails
pdn_rail_straps          1.6 um, 8.1  0.15 um,   no         5.72%, 40.0 mV   6.47%, 45.3 mV
                         um apart     on rails
pdn_dense                1.6 um, 5.4  0.21 um,   yes        1.54%, 10.8 mV   1.89%, 13.2 mV
                         um apart     on rails
pdn_single_cut           same         same       yes        2.52%, 17.7 mV   2.66%, 18.6 mV
final_2                  same         same       yes        1.99%, 13.9 mV   1.91%, 13.4 mV
======================== ============ ========== ========== ================ ==================

``pdn_single_cut`` and ``final_2`` are the grid with the M6 pads that the clock tree needed
(clock tree record): every stack took the technology's single-cut vias, and the HIST register
files' drop rose to 17.7 mV, since all of a macro's current crosses its few stacks. In
``final_2`` the rails' stacks keep the single-cut vias and the macros' stacks take generated
arrays of up to four cuts. The VDD drop of ``final_2`` lies 0.1 mV inside its limit.

In ``pdn_rail_straps`` the worst points were the four HIST register files (33 to 45 mV) and
the rows that end at the macro columns (up to 24 mV). The register-file column lies between two
bump columns, and its current had to run 19 um along the one M9 strap over each file before an
M8 strap took it sideways, since the M8 straps over the macros had no via to M9. ``pdn_dense``
adds those vias, widens the M8 straps to 0.21 um (0.06 um apart) and halves the distance
between M9 straps of a supply, which puts two or three straps under each bump's pad and over
each register file. Its worst points are the register files (10.8 mV on VDD) and the row ends
beside them (13.2 mV on VSS), within the limit of 14 mV.

Design rules of the M8 straps
-----------------------------

The first M8 straps ran straight over the macros and met the macro pins' stacks there: 4,124
violations (minimum step and spacing on M8) were left after detailed routing. Stopping the
straps short of every shape on M8 of the stacks, including the grid generator's short M8 wires
beside a macro's edge, took that to 188 and then to 20; measuring the stacks by their shapes on
M8 rather than by the whole via's outline took it to 0.

Signal routing over the denser grid
-----------------------------------

The denser grid puts a column of one-cut stacks under each M9 strap, every 2.7 um. The signal
nets routed with no violation and no overflow in ``pdn_dense`` (setup slack +102.3 ps and hold
+3.8 ps at the end of the ECO stage, mode func). The stacks do bind the clock tree's wires on
M6, which cross every column; the clock tree record tells how.
