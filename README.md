# Riesa-DNI

Riesa-DNI is the dual-node ring interconnect selector slice of a SONET/OTN ring interworking
chip. It takes ring-in, tributary-in and local add, each a 48-bit slot-interleaved bus of 768
STS-1 slots, and drives ring-out and tributary-out. Per slot it passes the ring through, adds
local traffic, or selects between the primary copy of a service (from tributary-in, held back
by up to 64 byte-times in the delay alignment buffers) and the secondary copy that continued
round the ring, on AIS-P, UNEQ-P and B3 degrade with hold-off and wait-to-restore. A drop
time-slot interchange sends any ring-in slot to any tributary-out slots. The block is one flat
level, `riesa_dni`, in ASAP7 for a long-life grade at a 1.0368 GHz core clock, with 18 SRAM
macros.

![layout after the ECO stage](doc/layout.png)

The picture shows the cells and macros of the routed design after the ECO stage, without wires
(west: the two input trackers; centre-west: the six alignment buffers in two rows; centre: the
HIST register files, CFG and SEL; east: the six TSI memories and the output registers). It is
drawn by `make layout-picture` from the layout of commit b5130ff.

## Status

The figures below come from the whole sign-off run of commit ef666b4 (run `h3_reach`): `make
signoff` in a clean clone beside the locked files, with an empty HOME, on a machine of 47 GB
without swap, rebuilt the design from the RTL to GDS and ran the sign-off command (`signoff run
signoff/riesa_dni.toml -j 6 --record`) and the project's own checks. The sign-off command gave
**SIGNOFF PASS** (28 checks passed, six had nothing to judge) and recorded its figures in
`runs/signoff.csv`. Of the project's own checks, 9 passed, none failed and two items are open:
the clock insertion and the cell count as placed. The commits after ef666b4 change documents,
run records and a comment of the sign-off script, and commit 4836f9f makes the clock tree build
stop where a third-level centre lies beyond its reach, which builds the same final DEF.

The RTL's last change is commit fa36b7b, which declares the trackers' circulating registers and
the selection ring as packed arrays, so that the sign-off command's RTL check no longer reads
each of them as a memory of 127 write ports and fills the machine's memory
(`runs/signoff_memory.rst`). Its function is that of commit 277e002, which mends five faults at
moved column starts, the first ring-in lock and the selection timing, each with a bench case
that fails on the RTL before it (`runs/rtl_mends.rst`). The layout flow's last changes to the
layout are commit df5c2be, whose ECO stage keeps 5% of the slew limit in hand on the port and
scan enable nets, and commit 314bdc5, which keeps each third-level clock tree buffer within 90
um of the second-level buffer that drives it. The constraints' last change is commit 0ec11ed.
Release 1.1 (commit 188f22e, `runs/release_1_1.rst`) and release 1.0 (commit d27b672,
`runs/release_1_0.rst`) are the earlier releases; no release has been made of the mended RTL.

**The block is not signed off on every target.** The sign-off command passes, but the clock
insertion delay at SS is 369.6 ps against the 350 ps that the requirements allow, after four clock
tree structures, and the final layout holds 112,492 logic cells against the limits' ceiling of
96,000 cells as placed. Both stand open in `signoff/pending` (see Open items). Every other
target is met.

| Target (requirements) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS with OCV and aging | 964.5 ps, slack >= 0 | +92.6 ps at SS (TT +217.3, FF +261.4), mode func; mode shift +3.69 ns at SS | sign-off `slack` (48 of 48 items) |
| Hold at SS, TT and FF, both modes | >= 0 | +28.7 ps at SS, +17.7 at TT, +7.8 at FF | sign-off `slack` |
| Max transition at SS, data | 80 ps | 73.2 ps | sign-off `electrical` (13 of 13) |
| Max transition at SS, clock | 50 ps | 49.1 ps on clk, 47.0 ps on rp_clk | `make clock-report` (`clock_report.slew`) |
| Clock insertion | <= 350 ps | **369.6 ps at SS: open** (TT 287.2, FF 258.0) | `make clock-report` (`clock_report.insertion`) |
| Clock skew | <= 80 ps | 51.2 ps at SS; port registers within 14.6 ps of the mean | `make clock-report` (`clock_report.skew`, `clock_report.port_offset`); sign-off `clocks` |
| Clock wire above the leaf buffers on M6-M7 except pin access, double spaced | M6-M7, 0.064 um | 0 of 697 tree nets below M6 outside pin access; 0 of 34,722 tree shapes on M6 and M7 closer than 0.064 um to another net | `make clock-layers` |
| SLVT share | <= 35% of cells | 6.6% | `make slvt-share` |
| Ring-out throughput | 768 bytes a column | 768 | sign-off `bench`, FIGURE line of `+test=workload` |
| Tributary-out throughput | 768 bytes a column | 768 | same |
| Through latency | <= 5 cycles | 5 | same |
| Rectangle and outline | 2:1 east-west; outline frozen at RTL freeze, die area <= 96,700 um2 | 439.56 x 219.78 um (96,606 um2), 2.000:1; starting utilization 52.43% | `make check-floorplan`, sign-off `goals` |
| Signal and supply layers | M1-M7, M8-M9 | signals M2-M7, straps M1, M2, M8, M9 | `make check-floorplan` |
| Static IR drop at TT | <= 2% per rail | VDD 1.56% (10.9 mV), VSS 1.79% (12.5 mV) | sign-off `ir`, bumps 50 um apart with 16 um pads |
| Scan | 32 chains, at most 1,662 flip-flops (specification, Scan chains) | 32 chains, up to 1,589 | `make check-floorplan`; `make scan-shift` passed through every chain |
| Cells | about 48,000 as placed (requirements); at most 96,000 as placed (limits) | **112,492 logic cells as placed: open**; 68,727 at synthesis (49,325 registers) | `make cell-count` (`cell_count`); sign-off `size` for synthesis |
| SRAM macros | 18 | 18 | `make check-floorplan` |
| Routing and DRC | no violation | 0: `drc` (194 of 968 windows of 10 um, 0 violations, 82,366 stock markers not judged) and `routing` (0 opens, shorts or router violations) | sign-off `drc`, `routing` |
| Coverage | 90% lines and branches | 99.84% lines, 99.06% branches | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20; survivors: SEL's enable stuck at 1, the `!rp_ack` term of the read data stuck at 1, one alignment lane's reset stuck off, and one stage of the ring-in tracker's `ff_nomark` flag inverted, which no output reads (see Open items) | sign-off `mutants` |
| Equivalence of the final netlist | proved | equal | `make equivalence LAST_STAGE=final` |
| Aged sign-off at all corners | SIGNOFF PASS | SIGNOFF PASS (SS, TT, FF; modes func and shift) | sign-off command |
| Hand-off views | built and checked | `make views` and `make views-check` on the layout of commit b5130ff, built from synthesis in the working checkout to the same DEF as the sign-off run: passed at SS, TT and FF (inputs within 0.009 ps, outputs up to 8.1 ps pessimistic) | `make views-check` |

### Open items

* Clock insertion is 369.6 ps against 350 ps (`clock_report.insertion` in `signoff/pending`).
  The tree has ten cells of 24 to 38 ps from the port to a flip-flop, three of them carrying the
  clock 320 um from the northeast corner to the centre (specification, Clock tree). The
  extraction rules give M6 and M7 a single width, so a wider wire lowers no extracted figure.
  Four structures were built: the first H-tree (405.2 ps), its stronger-drive variant (400.4
  ps, runs/cts_clock_tree.rst), the redesign with the power grid (371.6 to 379.6 ps in five
  builds, runs/cts_grid_redesign.rst; the keep-outs of runs/clock_layer_keepouts.rst added 3.3
  ps), and a nine-cell trunk that fans out along its hops (349.7 to 364.9 ps in five builds,
  runs/cts_binary_trunk.rst). The trunk broke the 50 ps clock slew in every build (52.6 to
  58.2 ps at its two-load hops) and the port registers' 25 ps offset in four of them: as
  routed, the tree wires extract to 14 to 19 ohm and 0.11 to 0.15 fF per um, so a hop of about
  100 um carries two loads only at the slew limit, and the fan-out to about 3,700 leaf drivers
  takes ten cells.
* The final layout holds 112,492 logic cells against the limits' ceiling of 96,000 cells as placed
  (`cell_count` in `signoff/pending`; the requirements estimated about 48,000). `make
  cell-count` sorts them by origin: 70,931 are the synthesized logic with its scan flip-flops
  and the clock tree's gate copies (68,727 cells at synthesis, 49,325 of them registers),
  24,389 are buffers of setup and slew repair, 13,223 hold buffers, 2,265 scan enable and scan
  output buffers, 1,395 clock tree cells and 289 port buffers. The two input trackers hold
  most of the flip-flops in their circulating registers, and the plan's size of about 67,000
  cells is the synthesis count. No area recovery was tried. `SLOT_GROUPS_PER_WORD` = 16 would
  change only the alignment staging (about 2,800 flip-flops) and is not built; the RTL asserts
  32. No function was padded or cut to move the count.
* The macros are clocked 23.7 ps ahead of the flip-flops' mean, not the plan's 50 ps
  (doc/design_review.rst, C7). Hold at the macros is met with buffers.
* `make clock-report` judges insertion, flip-flop skew, the port registers' offset and the
  clock slew each under its own key (`clock_report.ITEM`), and `make signoff` opens a failing
  key only under a pending row of its own (runs/own_check_items.rst). It is the only check of
  the 50 ps clock slew at SS: the sign-off command's `electrical` check holds every pin to 80
  ps and its `clocks` check reads clock slew at TT against 60 ps. The command's `routing`
  check holds nets with a non-default rule to the LEF's spacing, so only `make clock-layers`
  judges the clock rule's double spacing. The command's `size` check reads the synthesized
  netlist, so only `make cell-count` judges the cells as placed.
* The Liberty views leave the derates out of their clock-to-output arcs, and their boundary
  constraints derate the block's cell to make up for it (runs/views_checks.rst). A chip that
  times the views without those constraints reads the outputs up to 61 ps optimistic at SS.
* The bench does not reach a configuration read that a waiting register access displaces in a
  group's sweep pass; the mend for a replaced configuration word covers it by the same signal
  as a moved column start, which the bench does test. Its other cases leave out the phases and
  moments that doc/verification.rst lists, and the case for mutant 95 depends on the register
  port's request-to-read latency, with about three `clk` cycles of margin either way.
* The trackers keep a per-slot flag, `ff_nomark`, that splits a window without SPE marks into
  an AIS-P and a loss-of-pointer indication, but the selector reads the two only together, so
  no output depends on the flag's 1,536 flip-flops. The sign-off command's mutant 29 inverts it
  at one ring stage and survives (26 of 30 caught, against the limit of 85%); by a reading of
  the RTL, no test can catch it. The flag was left in the RTL (doc/verification.rst, Coverage
  and mutants).
* The memory check of `make signoff` asks for an estimate (26 GB and 1 GB a core) drawn from
  two runs on six cores; other core counts were not measured.

Every miss of a check stands in `signoff/pending` with its figure.

## Building and testing

The test command, which CI runs on every landing:

    make ci

It runs the long-life set-up, `signoff run signoff/riesa_dni.toml --only lock,design,bench,coverage,mutants`,
synthesis and the flow through placement (whose session stops on an unconstrained endpoint,
a constraint that matches nothing, an illegal macro or an unconnected supply), the
equivalence proof of the placed netlist against the RTL, the floorplan and scan target check,
`signoff run --early` on the placed layout, the four-state check from reset and the scan
shift simulation through every chain. After the set-up, the sign-off command's function checks
run beside the flow, and the early run beside the checks on the placed design, on 15 cores.
Each step fails the run when it fails, and the summary names it with its time (logs in
`build/ci/`). The last run, on commit cd78d0c in a clean clone with an empty HOME, passed in
8 minutes (492 s) on a machine of 47 GB without swap, which it used to 10.5 GB at most. The
function checks (466 s in that run) set that time.

`make signoff` rebuilds the layout to GDS and runs the whole sign-off command and the
project's own checks (the equivalence proof of the final netlist, floorplan and scan targets,
clock insertion, skew, port register offset and slew, clock layers and spacing, SLVT share, the
cell count as placed, the four-state check and the scan shift). A failing check is reported as
open only when `signoff/pending` lists it, and a check with keyed items only when it lists each
failing item under its own key. It stamps the commit
that it runs on and ends with `make handoff`, which builds the hand-off page from the run's
results. The sign-off command runs on six cores (`SIGNOFF_CORES` sets another count) and
records its figures in `runs/signoff.csv`. With `SIGNOFF_RELEASE=1` it applies its release bars
instead and holds its figures to that file. The run of commit ef666b4 took 97 minutes, about
82 of them in the sign-off command, and exited with 0. The layout flow itself
takes about five minutes from synthesis to GDS. After a change that moves the recorded figures,
`signoff run signoff/riesa_dni.toml -j 6 --only bench,size,placement,routing,power,slack,constrained,exceptions --record`
renews them on a built layout (26 minutes on commit 2db13c7).

The sign-off command needs about 26 GB of memory and swap, and about 1 GB more for each core:
32 GB on six cores, 27 GB on one. `make signoff` compares the machine's memory and swap, and the
part of them that is free, with this figure before it starts, and stops with a message when
they are short. On a machine of 47 GB without swap, the whole run of commit ef666b4 used at most
28.7 GB on six cores (at 11 minutes), when the run's processes held 28.1 GB, the largest of them
15.1 GB; nothing was stopped and no swap was used (run `h3_reach`,
`runs/signoff_memory.rst`). The figure of 1 GB a core is an estimate from runs on six cores.
One core needs the least memory, but its DRC alone takes about six hours. The RTL declares
the trackers' circulating registers and the selection ring as packed arrays: written as unpacked
arrays one stage at a time, the check's reader mapped each ring as a memory of 127 write ports
(about 12 million cells), and the command's process grew to 43 GB (run `memory_j6`, same
record).

Other targets: `make synth`, `make place`, `make equivalence LAST_STAGE=place` (or `final`),
`make check-floorplan`, `make layout-picture`, `make xprop`, `make scan-shift`, and `make
bench-random`, which runs the reset runs from five random start states each in the simulator's
two-state mode (all 15 passed on commit 50e043a, whose RTL and bench are those of the current
commit).

`make views` writes the hand-off views of the final layout into `build/views/`, and commits none
of them: the GDS, the LEF abstract, Liberty and boundary constraints for SS, TT and FF in mode
func, the routed netlist with and without physical cells, the SPEF of each corner from the
sign-off command's own extraction, and the constraints of both modes as the block was closed.
On the layout of commit b5130ff, `make views` and `make views-check` took 11 minutes together,
beside a whole sign-off run. `make
views-check` reads the LEF and Liberty back at an empty top at each corner, compares every port's
slack there with the block's own timing, and matches the LEF's pins and both netlists with the
final database. The Liberty views must be used with their boundary constraints, which derate the
block's clock-to-output arcs. `runs/views_checks.rst` gives the files, the tolerance, the figures
of each corner and what is left unchecked.

`build/` may be a link to a scratch folder; a fresh checkout gets a plain folder.

## Tools

The project needs these installed tools:

* `signoff`, the sign-off command (version 1.6d for releases 1.0 and 1.1 and the run of commit ef666b4), configured in
  `signoff/riesa_dni.toml` with the specification's limits in `signoff/riesa_dni.limits.toml`.
  Only its SIGNOFF PASS counts as signed off.
* The synthesis, place-and-route, simulation and equivalence tools named in
  `tools/README.rst`, with their versions and the step that each runs. Nothing outside
  `tools/` names them.
* OpenROAD 26Q2 and KLayout 0.30.8 (pictures, GDS merge, the views' GDS check), Verilator
  5.046, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

## Documents

* `doc/plan.rst`: the specification, with floorplan, clocking and each unit's design.
* `doc/interface.rst`: ports, registers and the outcome of requests that meet.
* `doc/integration.rst`: notes for the chip that places ten slices (views, long-life set-up,
  clock, port budgets, resets, scan, supply and layers).
* `doc/handoff.rst`: the one-page hand-off report of aged slack, clock tree, clock-trunk layers,
  IR drop and open items, written by `make handoff`. The committed page was generated from the
  whole sign-off run of commit ef666b4; every whole `make signoff` rebuilds it in `build/handoff`.
* `doc/design_review.rst`: review findings, their fixes and the tests that cover them.
* `doc/verification.rst`: the bench's runs and what each checks.
* `runs/`: the run table and records.
