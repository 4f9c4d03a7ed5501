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
