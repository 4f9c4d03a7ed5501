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
drawn by `make layout-picture` from the layout of run `final_2`.

## Status

The sign-off command's whole run on the final layout (`signoff run signoff/riesa_dni.toml -j 6
--record`, from `make signoff`) gave **SIGNOFF PASS**: 28 checks passed, six had nothing to
judge, and its figures are recorded in `runs/signoff.csv` (runs/whole_signoff.rst, section "On
six cores"). Three targets of the requirements that the command does not judge stay **open**,
from the project's own checks in the same `make signoff`: clock insertion, clock slew at SS
and the clock routing rule (see Open items and `signoff/pending`).

The flow now builds the clock tree and power grid that the specification was revised for (run
`grid_tree_5`, commit a440818). On that layout the sign-off command's `ir`, `slack`,
`electrical` and `clocks` checks passed (setup +90.4 ps at SS, hold +6.9 ps at FF), and the
clock, clock layer, SLVT and IR rows below come from it; the whole run has not been repeated on
it. Other RTL figures come from commit 4502462 (RTL freeze), other layout and sign-off figures
from the final layout of run `final_2`, built from commit 6047c96 (later commits change no file that the flow
reads) and signed off by the whole run on the files of commit a06f807, bench figures from
commit caf85ec. Commit 9361e7d sharpened two bench runs after the whole run; its coverage and
mutant figures come from `signoff run ... --only bench,coverage,mutants` on that commit
(doc/verification.rst), and the whole run has not been repeated on it.

| Target (requirements) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS with OCV and aging | 964.5 ps, slack >= 0 | +96.7 ps at SS (TT +223.6, FF +265.8), mode func; sign-off `slack` passed (48 of 48 items) | whole sign-off run on six cores, runs/whole_signoff.rst |
| Hold at SS, TT and FF, both modes | >= 0 | +28.8 ps at SS, +17.4 at TT, +5.6 at FF in mode func; +1.5 ps at FF in mode shift | same |
| Max transition at SS, data | 80 ps | met: sign-off `electrical` passed (13 of 13) | whole sign-off run, runs/whole_signoff.rst |
| Max transition at SS, clock | 50 ps | **51.2 ps on 2 pins of clk: open** (two taps behind one third-level net round ALN lane 0); rp_clk 37.7 ps | `make clock-report` on run `grid_tree_5`, runs/cts_grid_redesign.rst |
| Clock insertion | <= 350 ps | **374.1 ps at SS: open** (TT 291.4, FF 262.2) | `make clock-report` on run `grid_tree_5` |
| Clock skew | <= 80 ps | 51.0 ps at SS | `make clock-report` on run `grid_tree_5` |
| Clock wire above the leaf buffers on M6-M7 except pin access, double spaced | M6-M7, 0.064 um | 0 of 712 tree nets below M6; every tree wire 0.064 um from its neighbours along its sides; **89 via landings 0.050 to 0.063 um from a supply pad: open** | `make clock-layers` on run `grid_tree_5`, runs/cts_grid_redesign.rst |
| SLVT share | <= 35% of cells | 5.1% | `make slvt-share` on run `grid_tree_5` |
| Ring-out throughput | 768 bytes a column | 768 | sign-off `bench`, FIGURE line of `+test=workload` |
| Tributary-out throughput | 768 bytes a column | 768 | same |
| Through latency | <= 5 cycles | 5 | same |
| Rectangle and outline | 2:1 east-west, 52% at RTL freeze; outline then fixed, die area <= 96,700 um2 | 439.56 x 219.78 um (96,606 um2), 2.000:1; utilization 51.96% | `make check-floorplan` |
| Signal and supply layers | M1-M7, M8-M9 | signals M2-M7, straps M1, M2, M8, M9 | `make check-floorplan` |
| Static IR drop at TT | <= 2% per rail | VDD 1.56% (10.9 mV), VSS 1.78% (12.4 mV) | sign-off `ir` (`--only ir,slack,electrical,clocks`) on run `grid_tree_5`, bumps 50 um apart with 16 um pads, runs/cts_grid_redesign.rst |
| Scan | 32 chains, at most 1,662 flip-flops (specification, Scan chains) | 32 chains, up to 1,558 | `make check-floorplan` |
| Cells | about 67,000 (plan; the requirements estimated 48,000) | 66,836 at synthesis (48,372 registers) | synthesis summary of `make synth` |
| SRAM macros | 18 | 18 | `make check-floorplan` |
| Routing and DRC | no violation | 0: sign-off `drc` (194 of 968 windows of 10 um, 0 violations, 78,690 stock markers not judged) and `routing` (0 opens, shorts or router violations) passed | whole sign-off run, runs/whole_signoff.rst |
| Coverage | 90% lines and branches | 99.7% lines, 98.8% branches (99.5% and 98.6% in the whole run) | sign-off `coverage`, `--only` run on commit 9361e7d |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 (26 and 18 in the whole run) | sign-off `mutants`, `--only` run on commit 9361e7d; the four survivors are discussed in doc/verification.rst |
| Aged sign-off at all corners | SIGNOFF PASS | SIGNOFF PASS (SS, TT, FF; modes func and shift) | whole sign-off run on six cores, runs/whole_signoff.rst, runs/signoff.csv |

### Open items

* The whole sign-off run needs more memory than the machine has: the command's own process
  holds about 40 GB, and on the 47 GB machine it ran only with 56 GB of swap files added (up to
  15 GB of them used). On three cores without swap it was stopped by the kernel, and on one
  core its DRC windows alone would have taken about six hours (runs/whole_signoff.rst).
* Clock insertion is 374.1 ps against 350 ps (run `grid_tree_5`). The redesigned tree has ten
  cells of 24 to 38 ps between the port and a flip-flop, and its double-spaced wires extract
  to 0.12 to 0.13 fF per um, where the budget needed 0.115; no nine-cell tree holds the slew
  in the placed model. Two taps behind one third-level net round ALN lane 0 reach 51.2 ps.
  Five builds are recorded in runs/cts_grid_redesign.rst.
* The sign-off command's `electrical` check holds every pin to 80 ps and its `clocks` check
  reads clock slew at TT against 60 ps; neither applies the SDC's 50 ps clock-path limit at SS,
  so `make clock-report` judges the clock slew and insertion that the requirements set.
* The clock rule `clock_tree_2s` keeps the layers' width and doubles their spacing on M6 and
  M7. The router holds it along every wire, but about 90 via landings of the tree stand 0.050 to
  0.063 um end to end from a supply pad, because line ends narrower than 0.0375 um are held to
  the end-of-line rule instead.
* The macros are clocked about 24 ps ahead of the flip-flops' mean, not the plan's 50 ps.
* The cell count is 39% over the requirements' estimate of 48,000, and the plan's size is
  corrected to about 67,000 cells with a derivation (specification, Size and outline). The two
  input trackers hold 40,518 of the flip-flops in their circulating registers.
  `SLOT_GROUPS_PER_WORD` = 16 would only change the alignment staging (2,796 flip-flops) and is
  not built; the RTL asserts 32. No function was padded or cut to move the count.
* The project's own equivalence proof of the final netlist ends undecided (5,829 registers
  without a partner); the sign-off command's `equiv` check passed on the final netlist.
* Review findings V1 to V8, V10 and V11 of the specification's review are fixed and name the
  bench cases that cover them (`doc/design_review.rst`), and `doc/verification.rst` lists the
  cases that the bench leaves unchecked.
Every miss stands in `signoff/pending` with its figure.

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
`build/ci/`). The last run took 24 minutes, where the same steps one after another had taken 28.
The set-up, flow and early run ended after 16 minutes, and the mutants took the rest because
the shared machine was short of memory (12 minutes for the function checks otherwise).

`make signoff` rebuilds the layout to GDS and runs the whole sign-off command and the
project's own checks (clock insertion, skew and slew, clock layers, SLVT share, floorplan and
scan targets, the four-state check and the scan shift); a miss listed in `signoff/pending`
is reported as open. The sign-off command runs on six cores (`SIGNOFF_CORES` sets another
count), records its figures in `runs/signoff.csv` and took an hour. The layout flow itself takes
about ten minutes from synthesis to GDS on eight threads.

The sign-off command needs about 40 GB of memory and swap for its own process and about 4 GB
more for each core, which is 64 GB on six cores. The run on six cores peaked at 47 GB of memory
and 15 GB of swap, and a run on three cores without swap was stopped by the kernel at 47 GB
(runs/whole_signoff.rst). A 48 GB machine therefore needs swap added. `make signoff` compares the
machine's memory and swap, and the part of them that is free, with this figure before it starts,
and stops with a message when they are short. One core needs the least memory, but its DRC
alone takes about six hours.

Other targets: `make synth`, `make place`, `make equivalence LAST_STAGE=place`,
`make check-floorplan`, `make layout-picture`, `make xprop`, `make scan-shift`.

`build/` may be a link to a scratch folder; a fresh checkout gets a plain folder.

## Tools

The project needs these installed tools:

* `signoff`, the sign-off command, configured in `signoff/riesa_dni.toml` with the
  specification's limits in `signoff/riesa_dni.limits.toml`. Only its SIGNOFF PASS counts as
  signed off.
* The synthesis, place-and-route, simulation and equivalence tools named in
  `tools/README.rst`, with their versions and the step that each runs. Nothing outside
  `tools/` names them.
* OpenROAD and KLayout (pictures, GDS merge), Verilator, and the ASAP7 platform under
  `$FLOW_HOME/platforms/asap7`.

## Documents

* `doc/plan.rst`: the specification, with floorplan, clocking and each unit's design.
* `doc/interface.rst`: ports, registers and the outcome of requests that meet.
* `doc/integration.rst`: notes for the chip that places ten slices.
* `doc/design_review.rst`: review findings, their fixes and the tests that cover them.
* `doc/verification.rst`: the bench's runs and what each checks.
* `runs/`: the run table and records.
