Runs
====

Each row is one run that decided something. Times are in ps at SS in mode ``func``, with the
long-life derates and ideal clocks. Placement slacks come from the placement session's own
estimate of the wires. Area is that of all cells and macros, taps and buffers included. Hold is
first timed once the clock tree is built, and DRC once the design is routed, so both read "not
run" here. Overflow counts the gcell edges over capacity in a global route of the placed design.

===================== =============== ======= ========= ================ ======== ======= ==========
Run                   Stage reached   WNS     TNS       Hold             Overflow DRC     Area (um2)
===================== =============== ======= ========= ================ ======== ======= ==========
synth_first           synthesis       -85.0   -2,940.1  not run          not run  not run 44,617
layout_pdn            power grid      not run not run   not run          not run  0 [1]   not run
place_free_outputs    placement       -33.4   -97.9     not run          not run  not run 51,004
place_input_strips    placement       -341.0  -7,057.1  not run          not run  not run 51,012
place_output_strips   placement       -24.5   -49.7     not run          not run  not run 51,028
place_tracker_regions placement       -263.1  -19,698.9 not run          not run  not run 51,409
place_density_062     placement       -42.1   -145.9    not run          0        not run 51,028
place_density_058     placement       +1.5    0.0       not run          0        not run 50,938
place_density_058_new placement       -76.2   -369.6    not run          0        not run 50,991
place_repair          placement       +31.5   0.0       not run          1        not run 51,069
cts_tree              clock tree      +45.3   0.0       +5.1             not run  not run 53,228
route_global          global route    +65.2   0.0       +6.5             0        not run 53,476
route_detailed        detailed route  +76.0   0.0       +2.7             0        0       53,476
route_signoff [2]     sign-off timing +114.4  0.0       -56.7 (shift)    0        not run not run
eco_closure [2]       sign-off timing +112.8  0.0       +3.9 (shift, FF) 0        not run not run
final_signoff [3]     sign-off groups +112.8  0.0       +3.9 (shift, FF) 0        not run not run
pdn_rail_straps [4]   final layout    +94.7   0.0       +5.2             0        0       not kept
pdn_dense [4]         final layout    +102.3  0.0       +3.8             0        0       not kept
pdn_single_cut [4]    final layout    +106.1  0.0       +5.5             0        0       not kept
cts_* [5]             final layout    see [5] see [5]   see [5]          0        0 [5]   not kept
final_2 [4]           final layout    +101.1  0.0       +6.6             0        0       53,565
signoff_whole [6]     whole sign-off  +96.7   0.0       +1.5 (shift, FF) 0        0 [6]   53,565
cts_drive [7]         final layout    +112.3  0.0       +4.3             0        see [7] not kept
grid_tree_1 [8]       sign-off groups +121.0  0.0       +5.1 (FF)        1        0       53,627
grid_tree_2 [8]       sign-off groups +89.6   0.0       +4.8 (FF)        2        0       53,774
grid_tree_3 [8]       sign-off groups +78.4   0.0       +6.3 (FF)        1        0       53,741
grid_tree_4 [8]       final layout    not run not run   not run          3        0       53,825
grid_tree_5 [8]       sign-off groups +90.4   0.0       +6.9 (FF)        1        0       53,711
release [9]           whole sign-off  +104.0  0.0       +4.4 (FF)        2        0       53,907
keepouts [10]         sign-off groups +122.1  0.0       +4.2 (FF)        2        0       not kept
keepouts_whole [11]   whole sign-off  +122.1  0.0       +4.2 (FF)        2        0       53,914
release_1_0 [12]      whole sign-off  +122.1  0.0       +4.2 (FF)        2        0       53,914
trunk_9a [13]         sign-off groups +124.6  0.0       -8.5 (shift, FF) 2        0       not kept
trunk_9e [14]         final layout    not run not run   not run          see [14] 0       not kept
shift_free [15]       sign-off groups +122.1  0.0       +4.2 (FF)        2        0       53,914
record_1_1 [16]       sign-off groups +122.1  0.0       +4.2 (FF)        not run  not run 53,914
release_stopped [17]  whole sign-off  +122.1  0.0       +4.2 (FF)        not run  not run not run
release_1_1 [18]      whole sign-off  +122.1  0.0       +4.2 (FF)        2        0       53,914
mends_timing [19]     sign-off groups +94.9   0.0       +5.3 (FF)        not kept not run 53,861
mends_whole [20]      whole sign-off  +94.9   0.0       +5.3 (FF)        not kept 0       53,861
port_trim [21]        whole sign-off  +56.1   0.0       +7.8 (FF)        2        0       53,863
trim_lists [22]       final layout    not run not run   not run          not run  not run 53,863
memory_j6 [23]        whole sign-off  not run not run   not run          not run  not run 53,863
rings_whole [24]      whole sign-off  +56.1   0.0       +7.8 (FF)        not run  0       53,863
packed_rings [25]     whole sign-off  +86.8   0.0       +7.9 (FF)        not kept 0       53,804
h3_reach [26]         whole sign-off  +92.6   0.0       +7.8 (FF)        4        0       53,812
===================== =============== ======= ========= ================ ======== ======= ==========

[1] The router's checker on the power grid alone, before any cell was placed.

[2] Judged by the sign-off command with extracted parasitics (``--only slack,electrical,clocks``);
WNS is the worst setup slack over SS, TT and FF in mode func, hold the worst over both modes.

[3] The whole run stopped on memory; IR drop 39.1% (VDD) and 26.1% (VSS) failed, see
``final_signoff.rst``.

[4] The second power grid (``layout_pdn.rst``, second grid). Slacks are the layout tool's at
the end of the ECO stage (SS, mode func; hold the worst of both modes), DRC the router's count
after the ECO stage. Static drop by the sign-off check: ``pdn_rail_straps`` 5.72% and 6.47%,
``pdn_dense`` 1.54% and 1.89%, ``pdn_single_cut`` (single-cut macro stacks) 2.52% and 2.66%
(VDD and VSS). The area of the intermediate runs was not kept; each was within a few hundred
um2 of ``final_2``.

[5] Six builds of the clock tree on the second grid, recorded in ``cts_clock_tree.rst``; one of
them left 14,991 rect-only violations on M6, the others none.

[6] The whole run of the sign-off command on the layout of ``final_2`` (``-j 6``), verdict
SIGNOFF PASS; WNS is setup at SS in mode func, hold the worst over both modes and the three
corners, DRC the kit's deck on 194 of the die's 968 windows (stock markers aside), area that of
``final_2``. Figures in ``signoff.csv``; record ``whole_signoff.rst``.

[7] The second of four builds of a stronger H-tree (``cts_clock_tree.rst``, section "Drive of
the H-tree"), slacks the layout tool's after the ECO stage. Clock slew met at SS (46.0 ps), but
the sign-off ``ir`` check read 2.09% on VDD, so the flow keeps ``final_2``. The router's
violation count of this build was not kept.

[8] Builds of the redesigned clock tree, clock rule and power grid (``cts_grid_redesign.rst``).
WNS and hold are the sign-off command's (``--only ir,slack,electrical,clocks``): setup at SS in
mode func, hold the worst over both modes and the three corners. Overflow counts the gcell
edges over capacity in the route stage's global route, DRC the router's count after the ECO
stage. grid_tree_4 stopped at the ECO stage's slew report. A sixth build, not committed, is
described in the record.

[9] ``make signoff`` on the release layout (RTL of commit d6817fa, the redesigned tree and
grid), verdict SIGNOFF PASS; WNS is setup at SS in mode func, hold the worst over both modes
and the three corners, overflow the route stage's last global route, DRC the router's count
after the ECO stage (the kit's deck read 0 violations on 194 windows), area the sign-off cell
area and the macros. Record ``whole_signoff.rst``, section "Release layout".

[10] The release layout with routing keep-outs at the ends of the supply pads on M6 and M7, judged
by ``--only slack,electrical,clocks,routing,ir``; the clock rule's spacing is met at every tree
shape. Record ``clock_layer_keepouts.rst``.

[11] ``make signoff`` in a clean clone of commit 293f237, the layout of ``keepouts``, verdict
SIGNOFF PASS, with every own check passing but the clock insertion. Record ``whole_signoff.rst``,
section "Layout with the supply pad keep-outs".

[12] The release run of release 1.0: ``SIGNOFF_RELEASE=1 make signoff`` in a clean clone of commit
d27b672, verdict SIGNOFF PASS with the release bars, figures equal to row ``keepouts_whole``,
own checks 9 passed and 1 open, then ``make views-check`` passed. Record ``release_1_0.rst``.

[13] The nine-cell clock trunk of commit 5f18030, judged by ``--only ir,slack,electrical,clocks``
(WNS setup at SS in mode func, hold the worst over both modes and the three corners; it also
failed one data slew of 83.0 ps). The project's clock report read 356.0 ps of insertion and failed
the clock slew (58.2 ps) and the port registers' offset (-32.6 ps). Not kept. Record
``cts_binary_trunk.rst``.

[14] The nine-cell trunk with one M6 track in the middle of each row's band (commit 14ef7e2),
judged by the project's clock report only: insertion 349.7 ps, clock slew 54.6 ps, port registers
-26.3 ps from the mean. DRC is the router's count after the ECO stage; the route stage's global
route ended 24 tracks over on 24 gcell edges. Not kept. Record ``cts_binary_trunk.rst``, with
the builds before it.

[15] The release layout judged with ``scan_en`` left free in mode ``shift`` (``--only
constrained``, ``--only slack`` and ``--only sdc,exceptions,clocks,electrical``, each with
``-j 4``). Every check passed, and mode ``shift`` times every SI pin. Overflow, DRC and area are
those of ``release_1_0``. Record ``shift_constraints.rst``.

[16] The recording run before release 1.1, on commit 2db13c7: ``signoff run
signoff/riesa_dni.toml -j 6 --only bench,size,placement,routing,power,slack,constrained,exceptions
--record`` on the layout built with ``scan_en`` free in mode shift, all eight checks passed (26
minutes). It renewed three figures of ``signoff.csv`` (timed endpoints 263,526, exceptions 9,
excepted endpoints 470). Record ``release_1_1.rst``, section "Changes from release 1.0".

[17] The first release run of release 1.1, on commit 2db13c7, stopped after 30 minutes because
the ``crossings`` check failed on the two reset crossings in mode shift, which had no entry
there (``fail unlisted/shift: 8 crossings with no [[crossing]] entry``). The checks that had
finished passed, with the slacks shown. Record ``release_1_1.rst``, section "Release run".

[18] The release run of release 1.1: ``SIGNOFF_RELEASE=1 make signoff`` in a clean clone of
commit 188f22e, verdict SIGNOFF PASS with the release bars, own checks 9 passed and 1 open, then
``make views`` and ``make views-check``. Setup in mode shift is +3.30 ns at SS. Record
``release_1_1.rst``.

[19] The layout of the mended RTL (commit 277e002), built with ``make final`` and judged with
``signoff run ... --only slack,electrical,clocks``: all three passed. Its global-route log was
overwritten by the next build. Record ``rtl_mends.rst``.

[20] ``make signoff`` in a clean clone of commit dd88587, the same layout: SIGNOFF PASS from the
sign-off command (28 passed), but the own checks failed on the clock report's port register
offset (-27.3 ps at SS, limit 25), with the insertion open and the cell count open. Record
``port_register_trim.rst``.

[21] ``make signoff`` in a clean clone of commit 23de431, with one more buffer on five port
leaves: SIGNOFF PASS from the sign-off command (28 passed), own checks 9 passed, 0 failed
and 2 open (the insertion and the cell count). Setup in mode shift is +3.95 ns at SS. Record
``port_register_trim.rst``.

[22] ``make final`` in clean clones of commits 7d44267 and 4b7704b (the trim's leaves taken from
the tree build's lists): the same final DEF and netlist as row ``port_trim``, so its figures
stand for commit 4b7704b. Record ``port_register_trim.rst``.

[23] The sign-off command alone at six cores on the layout of commit 1ca6b04 (that of row
``port_trim``), on a machine of 47 GB without swap: out of memory within 456 s, two mutant
proof runs stopped by the kernel, the command's own process at 42.9 GB; stopped at 2,200 s
with no verdict. Record ``signoff_memory.rst``.

[24] The same on commit a4655e5 (the rings written whole; the same netlist and layout): at
most 29.3 GB used, SIGNOFF FAIL on ``rtl`` alone (924 of 7,085 registers differ, the rings'
flip-flops unpaired by name); taken back in commit 0a6dd15. Record ``signoff_memory.rst``.

[25] ``make signoff`` in a clean clone of commit 50e043a (the rings declared packed, commit
fa36b7b; a new synthesis and layout), with an empty HOME, on a machine of 47 GB without swap:
at most 25.5 GB used, SIGNOFF PASS from the sign-off command (28 passed), own checks failed on
the clock slew at SS (51.7 ps against 50 at two third-level tree buffers) with the insertion
and the cell count open. Its global-route log was not kept. Record ``signoff_memory.rst``.

[26] ``make signoff`` in a clean clone of commit ef666b4, whose layout is that of commit
b5130ff (third-level tree buffers within 90 um of their driver), with an empty HOME, on the
same machine: at most 28.7 GB used, SIGNOFF PASS from the sign-off command (28 passed), own
checks 9 passed, 0 failed and 2 open (the insertion, 369.6 ps, and the cell count, 112,492).
Setup in mode shift is +3.69 ns at SS. The final DEF is that of commit b5130ff (sha256
679bc962...). Record ``signoff_memory.rst``.

Records:

* ``synth_first.rst``: first synthesis of the full RTL.
* ``layout_pdn.rst``: the power grid (row ``layout_pdn``).
* ``layout_place.rst``: the placement runs (rows ``place_*``).
* ``layout_check_floorplan.rst``: the floorplan check, seen to fail on a moved pin, a die off
  the frozen outline and a chain over 1,662 flip-flops.
* ``cts_clock_tree.rst``: the clock tree variants (row ``cts_tree``).
* ``route_scan_enable.rst``: routing, and the scan enable repaired in the tree stage (rows ``route_*``).
* ``route_signoff_timing.rst``: sign-off timing of the first routed layout (row ``route_signoff``).
* ``eco_closure.rst``: the ECO stage on the routed layout (row ``eco_closure``).
* ``clock_checks.rst``, ``xprop_check.rst``, ``scan_shift_check.rst``: the project's own checks,
  each seen to fail on a bad input.
* ``final_signoff.rst``: sign-off of the final layout (row ``final_signoff``).
* ``layout_pdn.rst`` (second grid) and ``cts_clock_tree.rst`` (clock tree on the second grid):
  rows ``pdn_*``, ``cts_*`` and ``final_2``.
* ``whole_signoff.rst``: the whole sign-off runs on the layout of ``final_2`` (row
  ``signoff_whole``).
* ``equiv_final.rst``: the equivalence proof of the final layout of ``final_2``, with the clock
  gate copies folded, seen to fail on three bad inputs.
* ``cts_grid_redesign.rst``: the clock tree, clock rule and power grid built together, with the
  spacing check seen to fail on ``final_2`` (rows ``grid_tree_*``).
* ``clock_layer_keepouts.rst``: the supply pad keep-outs that hold the clock rule's spacing at
  the tree's via landings (row ``keepouts``).
* ``handoff_report.rst``: the hand-off page's generator, developed on a partial sign-off run and
  seen to fail on six bad inputs.
* ``release_1_0.rst``: the release note of release 1.0 and its release run (row ``release_1_0``).
* ``cts_binary_trunk.rst``: the fourth clock tree structure, a nine-cell trunk, with its budget,
  its review and five builds (rows ``trunk_9a`` and ``trunk_9e``).
* ``shift_constraints.rst``: mode ``shift`` with ``scan_en`` free, so that the flip-flops behind
  the clock gates are timed (row ``shift_free``).
* ``release_1_1.rst``: the release note of release 1.1, its recording run, the stopped first
  release run and the release run (rows ``record_1_1``, ``release_stopped``, ``release_1_1``).
* ``own_check_items.rst``: the clock report's items under their own keys, and the placed cell
  count, each seen to fail on a bad input.
* ``rtl_mends.rst``: the five RTL mends and the bench cases that fail without them (row
  ``mends_timing``).
* ``port_register_trim.rst``: the port registers that the mended RTL's layout left early, and
  the extra port leaf buffers (rows ``mends_whole`` and ``port_trim``).
* ``signoff_memory.rst``: what the whole sign-off command needs in memory, what fills it, the
  rings written whole and then declared packed, and the whole sign-off runs on a machine of 47
  GB without swap (rows ``memory_j6``, ``rings_whole``, ``packed_rings`` and ``h3_reach``).
* ``signoff.csv``: the figures that the last recording run wrote (``--record``), written by the
  sign-off command.
