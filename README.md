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

![placed layout](doc/layout.png)

The picture shows the cells and macros of the routed design after the ECO stage, without wires (west: the two input trackers; centre-west: the six
alignment buffers in two rows; centre: the HIST register files, CFG and SEL; east: the six
TSI memories and the output registers).

## Status

The design is **not signed off**. The RTL, bench, constraints and the whole flow to GDS run at
full size from this checkout. The sign-off command's checks that were run on the final layout
pass, apart from those listed below as open; a whole sign-off run did not complete on this
machine (see Open items).

RTL figures come from commit 4502462 (RTL freeze), layout figures from the final layout built
from commit a8e1546 (scripts of the ECO stage), bench figures from commit caf85ec.

| Target (requirements) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS with OCV and aging | 964.5 ps, slack >= 0 | +112.8 ps (TT +229.0, FF +270.4) | sign-off `slack` on the final layout, runs/eco_closure.rst |
| Hold at SS and FF, mode func | >= 0 | +30.4 ps at SS, +8.3 ps at FF | same |
| Hold in mode shift | >= 0 | +37.4 ps at SS, +3.9 ps at FF | same |
| Max transition at SS, data | 80 ps | 0 pins over | sign-off `electrical`, same run |
| Max transition at SS, clock | 50 ps | 48.4 ps worst clock pin | `make clock-report`, runs/clock_checks.rst |
| Clock insertion | <= 350 ps | **396.9 ps at SS: open** | `make clock-report` |
| Clock skew | <= 80 ps | 46.4 ps at SS | `make clock-report` |
| Clock wire above the leaf drivers on M6-M7, double spaced | M6-M7, double spacing | M6-M7: 0 of 393 tree nets below M6; **double spacing not drawn: open** | `make clock-layers` |
| SLVT share | <= 35% of cells | 5.4% | `make slvt-share` |
| Ring-out throughput | 768 bytes a column | 768 | sign-off `bench`, FIGURE line of `+test=workload` |
| Tributary-out throughput | 768 bytes a column | 768 | same |
| Through latency | <= 5 cycles | 5 | same |
| Rectangle and utilization | 2:1 east-west, 52% | 2.000:1, 51.97% | `make check-floorplan` |
| Signal and supply layers | M1-M7, M8-M9 | signals M2-M7, straps M1, M2, M8, M9 | `make check-floorplan` |
| Static IR drop | <= 2% per rail | **VDD 39.1%, VSS 26.1%: open** | sign-off `ir` on the final layout, bumps 50 um apart |
| Scan | 32 chains, about 1,300 flip-flops | 32 chains, up to 1,558: **open** | `make check-floorplan` |
| Cells | about 48,000 | 66,581 at synthesis (48,298 flip-flops) | runs/synth_first.rst |
| SRAM macros | 18 | 18 | runs/synth_first.rst |
| Coverage | 90% lines and branches | 99.5% lines, 98.6% branches | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | sign-off `mutants` |
| Aged sign-off at both corners | SIGNOFF PASS | **not reached: open** | see Open items |

### Open items

* The sign-off command's whole run on the final layout was stopped twice by the machine's
  memory limit: its main process reached 32 GB and then 40 GB (48 GB in all) after the checks
  design, size, structure, equiv, placement, crossings, coverage, grid, bench and lvs had
  passed. The final layout holds 1.19 million filler cells. The checks slack, electrical, clocks, placement, macros, grid, power and ir were judged on the
  final layout in separate runs; gatesim, rtl, drc and the whole run's record were not reached.
* Clock insertion is 396.9 ps against 350 ps. The clock rule's double width (0.064 um) is not an
  allowed width on M6 and M7, so the router draws the rule's nets at single width and spacing,
  and the tree needs 11 stages over 610 um of single-width wire. The double spacing that the
  requirements ask for is therefore not in the layout either.
* Static IR drop is 39.1% on VDD and 26.1% on VSS against 2%. The grid joins the M1/M2 rails
  to M9 through single-cut via stacks and the macro supply pins through thin M8 straps; it needs
  wider straps and more cuts.
* Scan chains hold up to 1,558 flip-flops: 48,360 scan flip-flops in 32 chains.
* The cell count is 39% over the requirements' estimate of 48,000. The two input trackers hold
  40,518 of the 48,298 flip-flops in their circulating registers (22 bits per slot on each
  input, and 10 more per slot on tributary-in for the alignment). `SLOT_GROUPS_PER_WORD` = 16
  would only change the alignment staging (2,796 flip-flops) and is not built; the RTL asserts 32.
  No function was padded or cut to move the count.
* The project's own equivalence proof of the final netlist ends undecided (5,829 registers
  without a partner, the same before the ECO); the sign-off command's `equiv` check passed on the
  final netlist.
* Review findings V5 to V8, V10 and V11 of the specification's review are open
  (`doc/design_review.rst`), and `doc/verification.rst` lists the cases that the bench leaves
  unchecked.

Every miss stands in `signoff/pending` with its figure.

## Building and testing

The test command, which CI runs on every landing:

    make ci

It runs the long-life set-up, `signoff run signoff/riesa_dni.toml --only lock,design,bench,coverage,mutants`,
synthesis and the flow through placement (whose session stops on an unconstrained endpoint,
a constraint that matches nothing, an illegal macro or an unconnected supply), the
equivalence proof of the placed netlist against the RTL, the floorplan and scan target check,
`signoff run --early` on the placed layout, the four-state check from reset and the scan
shift simulation through every chain. It takes about 40 minutes.

`make signoff` rebuilds the layout to GDS and runs the whole sign-off command and the
project's own checks (clock insertion, skew and slew, clock layers, SLVT share, floorplan and
scan targets, the four-state check and the scan shift); a miss listed in `signoff/pending`
is reported as open.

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
