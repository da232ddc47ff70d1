# Mullein-MCS

Mullein-MCS is the meshlet-culling command splitter of a four-die graphics
processor. It takes task groups of up to 32 meshlets on a 512-bit descriptor
stream, culls each meshlet against the draw's frustum planes and normal cone,
and writes every survivor, in API order, into the queue of each die whose
screen region it overlaps. It is one flat ASAP7 block (`mcs_top`) clocked at
1.45 GHz, with two culling lanes and 18 SRAM macros.

![Routed layout, run flow-2](doc/images/routed.png)

The final layout of run flow-2, drawn by `make picture-routed` with its cells
and macros (wires and power straps are too fine to show at this scale): the
two descriptor-buffer macros at the north centre, the sixteen queue banks
along the south edge in mirrored pairs, the lanes and rebase unit in the band
between, and the retire unit in the middle of the south edge.

## Status

The design is not signed off. It has been taken from the frozen RTL through
scan stitching, clock tree, routing, a timing ECO, fill and the GDS merge, and
the whole sign-off has run on the result in both modes (`func` and `shift`)
at every corner, with the power-virus run as the workload. Every sign-off
check passes except setup timing in `func` at SS, which misses by 123 ps on
1,178 of 36,840 endpoints. The core clock's skew is also over the
specification's 60 ps. Both stand in `signoff/pending`, with their causes.

The RTL was frozen at commit 308ecc6 (see the specification's Floorplan
section). The block is one flat level, so sign-off's timing is its flat
timing: there are no partitions and no timing models.

Figures below come from runs flow-2 and signoff-2 (see `runs/flow-2.rst`). The
flow at commit c559706 rebuilds the same final DEF, byte for byte, and the
project's own checks (the CI steps named in the table) ran on that rebuild.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput (power-virus run) | at least 0.5 meshlets per lane per cycle | 0.5000 | signoff-2 bench |
| Latency beyond 16 cycles plus culling time | at most 0 cycles | 0 | signoff-2 bench |
| Draw header before every group | LANES/2 meshlets per cycle | 1.0 | signoff-2 bench |
| Line and branch coverage | 90% | 100% | signoff-2 coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | signoff-2 mutants |
| Cells at synthesis | planned 85,000 | 92,954 (two lanes) | signoff-2 size |
| Placed cells (with scan, tree, repair) | | 121,032 | signoff-2 placement |
| Utilization | 62% at RTL freeze | 61.9% at freeze, 70.7% routed | flow-2, signoff-2 |
| Outline aspect | 4:1 | 4.000:1 (432 x 108 um) | flow-2 |
| Setup slack, `func`, SS | at least 0 | -123.1 ps (1,178 endpoints) | signoff-2 slack |
| Setup slack, `shift`, SS | at least 0 | +103.8 ps | signoff-2 slack |
| Hold slack, every mode and corner | at least 0 | +3.5 ps | signoff-2 slack |
| Clock skew in the core domain | at most 60 ps | 64.6 ps (own check), 61.4 ps (sign-off) | CI clocks step, signoff-2 |
| Port registers from the mean arrival | within 30 ps | 18.1 ps (own check), 16.7 ps (sign-off) | CI clocks step, signoff-2 |
| Clock pin slew at TT | at most 60 ps | 25.5 ps | signoff-2 clocks |
| Mean clock insertion delay | | 321 ps | signoff-2 clocks |
| SLVT share | at most 35% of cells | 19.3% | CI layout step |
| Power, virus run at TT (estimate) | | 189.6 mW, 112.8 mW of it in SRAMs | signoff-2 power |
| Static IR drop at the virus power | at most 2.4% (3% at 1.25 times) | 2.34% (16.4 mV) | signoff-2 ir |
| DRC, LVS, routing, antennas | clean | clean (ASAP7 has no antenna rules) | signoff-2 |
| Equivalence, final netlist to RTL | proven | proven (scan_en held at 0) | CI equivalence step |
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
