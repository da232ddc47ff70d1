# Mullein-MCS

Mullein-MCS is the meshlet-culling command splitter of a four-die graphics
processor. It takes task groups of up to 32 meshlets on a 512-bit descriptor
stream, culls each meshlet against the draw's frustum planes and normal cone,
and writes every survivor, in API order, into the queue of each die whose
screen region it overlaps. It is one flat ASAP7 block (`mcs_top`) clocked at
1.45 GHz, with two culling lanes and 18 SRAM macros.

![Placed layout, run place-3](doc/images/placed.png)

The placed layout of run place-3: the two descriptor-buffer macros at the
north centre, the sixteen queue banks along the south edge, the lanes and
rebase unit in the band between.

## Status

The design is not signed off. The RTL, reference model, testbench,
constraints and the flow through placement are in place. Clock tree, scan
stitching, routing, GDS and the whole sign-off run have not been run yet.
Figures below are from the commit named in each row.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput (power-virus run) | at least 0.5 meshlets per lane per cycle | 0.5000 | bench `test=virus`, f9064b3 |
| Latency beyond 16 cycles plus culling time | at most 0 cycles | 0 | bench `test=latency`, f9064b3 |
| Draw header before every group | LANES/2 meshlets per cycle | 1.0 | bench `test=throughput`, f9064b3 |
| Testbench runs | all pass | 12 of 12 | sign-off bench, f9064b3 |
| Line and branch coverage | 90% | 100% | sign-off coverage, f9064b3 |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | sign-off mutants, f9064b3 |
| Cells at synthesis | planned 85,000 | 92,972 (two lanes) | place-3, f9064b3 |
| Utilization at floorplan | 62% | 61.9% | place-3, f9064b3 |
| Outline aspect | 4:1 | 4.000:1 (432 x 108 um) | place-3, f9064b3 |
| Placed setup slack, func, SS | within 35 ps of the period | -28.3 ps (ideal clocks) | place-3, f9064b3 |
| SLVT share | at most 35% of cells | 12.1% after placement | place-3, f9064b3 |
| Constraints, taps (early sign-off) | pass | pass | CI early step, f9064b3 |
| Setup and hold after routing, every mode and corner | no negative slack | not run | |
| Clock skew in the core domain | at most 60 ps | not run | |
| Static IR drop at 1.25 times virus power | at most 3% | not run | |
| DRC, LVS, antennas | clean | not run | |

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
equivalence), OpenROAD for pictures, GNU make and Python 3.

The test command, which CI runs:

    make ci

It runs the sign-off checks of the sources and the testbench (lock, design,
bench, coverage and mutants), the flow at full size through placement, the
project's floorplan and scan check, and the early sign-off of the placed
design, and ends with a line that counts the steps that passed and failed.

Other targets: `make synth`, `floorplan`, `tapcell`, `pdn`, `scan`,
`place`, `picture`, `check-floorplan` and `signoff-early`. Each stage
writes its database under `build/mcs/` and reruns only when the content of
its inputs changes. Sign-off of the sources alone:

    signoff run signoff/mcs.toml --only lock,design,bench
