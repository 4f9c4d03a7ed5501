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

The picture is the placed design (west: the two input trackers; centre-west: the six
alignment buffers in two rows; centre: the HIST register files, CFG and SEL; east: the six
TSI memories and the output registers).

## Status

The design is **not signed off**. The RTL, bench, constraints and the flow through placement
are complete at full size; the clock tree, routing, GDS and the whole sign-off run are in
progress and their figures are not yet in this table. Figures below come from commit
`COMMIT` unless a row says otherwise.

| Target (requirements) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS with OCV and aging | 964.5 ps, WNS >= 0 | +31.5 ps WNS, 0 TNS (placement estimate, ideal clocks) | runs/layout_place.rst, run `place_repair` |
| Hold at SS and FF | >= 0 | not yet measured (needs the clock tree) | |
| Ring-out throughput | 768 bytes a column | 768 | bench `+test=workload`, FIGURE line |
| Tributary-out throughput | 768 bytes a column | 768 | bench `+test=workload` |
| Through latency | <= 5 cycles | 5 | bench `+test=workload`, `+test=latency` |
| Rectangle and utilization | 2:1 east-west, 52% | 2.000:1, 51.97% | `make check-floorplan` |
| Signal and supply layers | M1-M7, M8-M9 | signals M2-M7, straps M1, M2, M8, M9 | `make check-floorplan` |
| SLVT share | <= 35% of cells | 0% at synthesis | runs/synth_first.rst |
| Cells | about 48,000 | 66,581 at synthesis (48,298 flip-flops) | runs/synth_first.rst |
| SRAM macros | 18 | 18 | runs/synth_first.rst |
| Scan | 32 chains, about 1,300 flip-flops | 32 chains, up to 1,558: open | `make check-floorplan`, signoff/pending |
| Max transition at SS | 80 ps data, 50 ps clock | not yet measured | |
| Clock insertion and skew | <= 350 ps, <= 80 ps | not yet measured | |
| Clock trunk on M6-M7 | no trunk wire below M6 | not yet measured | |
| Static IR drop | <= 2% per rail | not yet measured | |
| Aged sign-off at both corners | SIGNOFF PASS | not yet run | |

Open items are listed in `signoff/pending` with their figures, and the design review's open
findings in `doc/design_review.rst`.

The cell count is 39% over the requirements' estimate of 48,000. The two input trackers hold
40,518 of the 48,298 flip-flops in their circulating registers (22 bits per slot on each input,
and 10 more per slot on tributary-in for the alignment). `SLOT_GROUPS_PER_WORD` = 16 would only
change the alignment staging (2,796 flip-flops) and is not built; the RTL asserts 32. No
function was padded or cut to move the count.

## Building and testing

The test command, which CI runs on every landing:

    make ci

It runs the long-life set-up, `signoff run signoff/riesa_dni.toml --only lock,design,bench`,
synthesis and the flow through placement (whose session stops on an unconstrained endpoint,
a constraint that matches nothing, an illegal macro or an unconnected supply), the
equivalence proof of the placed netlist against the RTL, the floorplan and scan target check,
`signoff run --early` on the placed layout, the four-state check from reset and the scan
shift simulation through every chain. It takes about 20 minutes.

Other targets: `make synth`, `make place`, `make eqcheck LAST_STAGE=place`,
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
