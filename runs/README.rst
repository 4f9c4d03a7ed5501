Runs
====

Each row is one run that decided something. Times are in ps at SS in mode ``func``, with the
long-life derates and ideal clocks. Placement slacks come from the placement session's own
estimate of the wires. Area is that of all cells and macros, taps and buffers included. Hold is
first timed once the clock tree is built, and DRC once the design is routed, so both read "not
run" here. Overflow counts the gcell edges over capacity in a global route of the placed design.

===================== ============= ======= ========= ======= ======== ======= ==========
Run                   Stage reached WNS     TNS       Hold    Overflow DRC     Area (um2)
===================== ============= ======= ========= ======= ======== ======= ==========
synth_first           synthesis     -85.0   -2,940.1  not run not run  not run 44,617
layout_pdn            power grid    not run not run   not run not run  0 [1]   not run
place_free_outputs    placement     -33.4   -97.9     not run not run  not run 51,004
place_input_strips    placement     -341.0  -7,057.1  not run not run  not run 51,012
place_output_strips   placement     -24.5   -49.7     not run not run  not run 51,028
place_tracker_regions placement     -263.1  -19,698.9 not run not run  not run 51,409
place_density_062     placement     -42.1   -145.9    not run 0        not run 51,028
place_density_058     placement     +1.5    0.0       not run 0        not run 50,938
place_density_058_new placement     -76.2   -369.6    not run 0        not run 50,991
place_repair          placement     +31.5   0.0       not run 1        not run 51,069
===================== ============= ======= ========= ======= ======== ======= ==========

[1] The router's checker on the power grid alone, before any cell was placed.

Records:

* ``synth_first.rst``: first synthesis of the full RTL.
* ``layout_pdn.rst``: the power grid (row ``layout_pdn``).
* ``layout_place.rst``: the placement runs (rows ``place_*``).
* ``layout_check_floorplan.rst``: the floorplan check, seen to fail on a moved pin.
