# Mullein-MCS

Mullein-MCS is the meshlet-culling command splitter of a four-die graphics
processor. It takes task groups of up to 32 meshlets on a 512-bit descriptor
stream, culls each meshlet against the draw's frustum planes and normal cone,
and writes every survivor, in API order, into the queue of each die whose
screen region it overlaps. It is one flat ASAP7 block (`mcs_top`) clocked at
1.45 GHz, with two culling lanes and 18 SRAM macros.

![Routed layout, run flow-4](doc/images/routed.png)

The final layout of run flow-4, drawn by `make picture-routed` with its cells
and macros (wires and power straps are too fine to show at this scale): the
two descriptor-buffer macros at the north centre, the sixteen queue banks
along the south edge in mirrored pairs, and the lanes, rebase unit and queue
logic in the band between. The middle 80 um of the south edge is kept free
of banks for the retire unit, but placement puts the retire unit's registers
at the west end, beside the register block.

![Clock nets, run flow-4](doc/images/clock.png)

The clock nets of the same layout (`make picture-clock`): the trunk from the
north-centre pin down to the spine under the descriptor buffer, the H-tree
along it, and the region and clock gate trees.

## Status

The design is not signed off. It has been taken from the frozen RTL through
scan stitching, the clock trunk and region trees, routing, a timing ECO, fill
and the GDS merge, and the whole sign-off has run on the result in both modes
(`func` and `shift`) at every corner, with the power-virus run as the
workload. Every sign-off check passes except setup timing in `func` at SS,
which misses by 122.5 ps on 975 of 36,935 endpoints. It stands in
`signoff/pending`, with its cause.

The RTL was frozen at commit 308ecc6 (see the specification's Floorplan
section). The block is one flat level, so sign-off's timing is its flat
timing: there are no partitions and no timing models.

Figures below come from runs flow-4 and signoff-4 (see `runs/flow-4.rst`).
A clean clone of commit 5428405 rebuilt the same final DEF, byte for byte, in
its CI run, and the project's own checks (the CI steps named in the table)
ran on that rebuild. Power and IR figures rest on the SRAMs' typical-only
views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput (power-virus run) | at least 0.5 meshlets per lane per cycle | 0.5000 | signoff-4 bench |
| Latency beyond 16 cycles plus culling time | at most 0 cycles | 0 | signoff-4 bench |
| Draw header before every group | LANES/2 meshlets per cycle | 1.0 | signoff-4 bench |
| Line and branch coverage | 90% | 100% lines, 100% branches | signoff-4 coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 100%, 100% in control | signoff-4 mutants |
| Cells at synthesis | planned 85,000 | 91,553 (two lanes) | signoff-4 size |
| Placed cells (with scan, tree, repair) | | 122,035 | signoff-4 placement |
| Utilization | 62% at RTL freeze | 61.9% at freeze, 71.6% routed | flow-2, signoff-4 |
| Outline aspect | 4:1 | 4.000:1 (432 x 108 um) | flow-4 |
| Setup slack, `func`, SS | at least 0 | -122.5 ps (975 endpoints) | signoff-4 slack |
| Setup slack, `shift`, SS | at least 0 | +93.4 ps | signoff-4 slack |
| Hold slack, every mode and corner | at least 0 | +7.1 ps | signoff-4 slack |
| Clock skew in the core domain | at most 60 ps | 31.4 ps SS, 22.5 ps FF (own check), 32.7 ps (sign-off) | CI clocks step, signoff-4 |
| Port registers from the mean arrival | within 30 ps | 13.8 ps (own check), 14.2 ps (sign-off) | CI clocks step, signoff-4 |
| Clock pin slew at TT | at most 60 ps | 24.9 ps | signoff-4 clocks |
| Mean clock insertion delay at SS | | 420 ps (312 ps at TT) | signoff-4 clocks |
| SLVT share | at most 35% of cells | 21.6% | CI layout step |
| Power, virus run at TT (estimate) | | 196.6 mW, 112.8 mW in SRAMs, 26.7 mW in the clock | signoff-4 power |
| Static IR drop at the virus power | at most 2.4% (3% at 1.25 times) | 2.33% (16.3 mV) | signoff-4 ir |
| DRC, LVS, routing, antennas | clean | clean (ASAP7 has no antenna rules) | signoff-4 |
| Equivalence, final netlist to RTL | proven | proven (scan_en held at 0, clock gate copies merged) | CI equivalence step |
| Scan shift through all 16 chains | every chain | 16 of 16, 17,715 flops | CI scan-shift step |

Power and IR figures rest on the SRAMs' typical-only views and are estimates.
Open items are listed in `signoff/pending`. The lane count was set to 2 by
trial synthesis (see `runs/trial-synthesis.rst`); at four lanes the block
was 122,262 cells.

## Documents

- `doc/plan.rst`: the specification, with the culling arithmetic, unit
  timing, clocks, resets and floorplan.
- `doc/interface.rst`: ports, beat formats, the die port entry and the
  register map.
- `doc/units.rst`: the interfaces between units.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: faults found in the plan and their tests.
- `runs/`: the table of runs and a record of each run that decided
  something.

## Building and testing

Required tools: the installed `signoff` command (the project's sign-off), the
tools named in `tools/README.rst` (synthesis, place and route, simulation,
equivalence), OpenROAD for pictures and the layout checks, KLayout for the GDS
merge, GNU make and Python 3.

The test command, which CI runs:

    make ci

It runs, in order, and ends with a line that counts the steps that passed and
failed:

- the sign-off checks of the sources and the testbench (lock, design, bench,
  coverage and mutants),
- the four-state reset check and its bad input,
- the flow at full size from synthesis to the GDS (about 6 minutes on 8
  threads),
- the flow check of the routed design (unconstrained endpoints, constraints
  that match nothing, macros, supplies, unrouted nets, router markers and
  slack at SS and FF), which fails on any miss that `signoff/pending` does not
  list, and its bad input,
- the equivalence check of the final netlist against the RTL, and a changed
  netlist that must fail,
- the early sign-off of the placed design,
- the floorplan, scan-chain and routing-layer check, the SLVT share, clock
  skew and port-register check at SS and FF, and their bad inputs,
- the scan-shift simulation through every chain of the final netlist, and its
  bad inputs,
- a check that the bump feed points given to sign-off match the power grid.

A clean run takes about 20 minutes.

The bench's `virus` run is the power-virus stimulus, and `make virus-activity`
writes its activity for the final netlist to `build/mcs/virus/mcs_top.saif`
(see `doc/integration.rst`). With two lanes each die queue receives only 0.5
entries a cycle, so the run asserts that a queue is read in every cycle in
which it holds a released entry, not in every cycle. Sign-off charges each
SRAM its full-rate power either way.

The whole sign-off and the project's own checks, rebuilding from the sources
to the GDS (about 50 minutes, up to about 36 GB):

    make signoff

Each stage (`synth`, `floorplan`, `tapcell`, `pdn`, `scan`, `place`, `cts`,
`route`, `eco`, `final`, `gds`) writes its database under `build/mcs/` and
reruns only when the content of its inputs changes. `make picture` draws the
routed layout. `make bump-sources` rewrites `signoff/bumps.toml` after a change
of the power grid.

Sign-off's timing is flat timing of the whole block. The project's own checks
above hold the figures that the specification sets and sign-off does not
judge against a limit (clock skew, SLVT share, the scan chains), at the
specification's limits.
