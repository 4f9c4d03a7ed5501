Floorplan check
===============

``scripts/check_floorplan.tcl`` holds the placed design and ``flow/layout_settings.tcl`` to the
floorplan and scan targets, and ``make check-floorplan`` runs it. On the placement of run
``place_density_058`` six of its seven items pass. The scan chain item fails, as the placement record explains::

    PASS utilization: 52.04% of a 93543 um2 core, target 52% within 1 point
    PASS aspect: die 439.02 x 219.51 um, 2.000:1 with the long side east-west
    PASS halos: 18 macros with 2.16 um halos clear of rows
    PASS macro_orientation: every macro's pins face a channel of 15 um or more
    PASS pin_sides: 458 signal pins on their sides, on M4 and M5
    FAIL scan_chains: 32 chains, the longest 1556 flip-flops (limit 1300), one clock each
    PASS layers: signals on M2-M7, supply straps on M1 M2 M8 M9
    6 passed, 1 failed

To see it fail on a fault of the layout, a copy of the placed DEF was given ``ri_data[0]`` on
the east edge instead of the west, and the check was run on it with ``CHECK_PLACED_DEF``. It
exited 1 and named the pin::

    FAIL pin_sides: ri_data[0] at (438.98, 216.54) is not on the west edge between 0.67 and 1.00
    5 passed, 2 failed

The placement checks were seen to stop the flow the same way, each in a scratch session on the
placed design: a macro moved off the site grid onto its neighbour, a tap cell's VDD pin taken
off its net, and a copy of the functional constraints with a port name that matches nothing::

    ERROR: placement check: macro u_delay_align.u_lane1.u_aln.u_macro is off the site and row grid at (145983, 131760)
    ERROR: placement check: macro u_delay_align.u_lane1.u_aln.u_macro overlaps u_delay_align.u_lane0.u_aln.u_macro
    ERROR: placement check: supply pin PHY_EDGE_ROW_520_4_Right_0/VDD is not on a supply net
    Error: bad.sdc, 26 constraint matches nothing: get_ports xx_nothing

The same checks on the power grid's checkpoint, before the chains are stitched, stop on the
scan flip-flops' open SE and SI pins::

    ERROR: placement check: 96576 unconstrained endpoints, first: {u_config.active_page$_DFFE_PP_/SE} ...

Frozen outline and longer chains
--------------------------------

From RTL freeze on, the die takes the frozen outline, so the check no longer holds the
utilization to 52%. Its item ``outline`` requires the placed die to equal the outline of
``flow/layout_settings.tcl`` (439.56 x 219.78 um) and its area to stay within the
specification's 96,700 um2, and the utilization at the floorplan is printed as a figure. The
scan chain limit became 1,662 flip-flops (specification, Scan chains). On a copy of the
placement built from commit ae38407 every item passes, so the row ``check_floorplan.scan_chains``
was removed from ``signoff/pending``::

    utilization: 51.96% (48731 um2 of cells and macros in a 93777 um2 core)
    PASS outline: die 439.56 x 219.78 um, 96606 um2 (frozen outline 439.56 x 219.78 um, at most 96700 um2)
    PASS scan_chains: 32 chains, the longest 1558 flip-flops (limit 1662), one clock each
    7 passed, 0 failed, 0 open

It was seen to fail twice. A copy of the placed DEF with a die of 440.64 x 220.32 um
(``CHECK_PLACED_DEF``) failed the outline, and the east pins, which now lay inside the die edge::

    FAIL outline: die 440.64 x 220.32 um, 97082 um2 (frozen outline 439.56 x 219.78 um, at most 96700 um2)
    FAIL pin_sides: ro_col at (439.52, 218.89) is not on the east edge between 0.50 and 1.00; ...
    5 passed, 2 failed, 0 open

A chain list with 105 flip-flops moved from chain 7 to the end of chain 6 (``CHECK_CHAINS``)
failed on the length and on the wiring that the list no longer matches::

    FAIL scan_chains: chain 6 holds 1663 flip-flops, over 1662; chain 6 reaches ... from scan_in[7], ...
    6 passed, 1 failed, 0 open

Both runs exited 1, as did a run whose placed DEF did not exist.
