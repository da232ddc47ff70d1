# Mullein-MCS

Mullein-MCS is the meshlet-culling command splitter of a four-die graphics
processor. It takes task groups of up to 32 meshlets on a 512-bit descriptor
stream, culls each meshlet against the draw's frustum planes and normal cone,
and writes every survivor, in API order, into the queue of each die whose
screen region it overlaps. It is one flat ASAP7 block (`mcs_top`) clocked at
1.45 GHz, with two culling lanes and 18 SRAM macros.

![Routed layout, run flow-10](doc/images/routed.png)

The final layout of run flow-10, drawn by `make picture-routed` with its cells
and macros (wires and power straps are too fine to show at this scale): the
two descriptor-buffer macros at the north centre with the descriptor pins on
either side of them, the sixteen queue banks along the south edge in mirrored
pairs, each macro spaced from its neighbours, and the lanes, rebase unit and
queue logic in the band between. The retire unit is fenced in the middle of
the south edge.

![Static drop of VSS, run signoff-9](doc/images/drop-vss.png)

The static drop of VSS under the virus run, from sign-off's drop analysis of
the same layout (`make picture-drop`), green for none to red at the limit of
2.4%. The clock nets (`doc/images/clock.png`), the drop of VDD and the global
route's overflow (`doc/images/congestion.png`) are drawn beside it.

## Status

Release 1.1. The block is signed off with the power-virus run of release 1.1,
which sends a new draw, the complement of the one before, before every group
of eight meshlets (see the specification's power-virus section). The release
run of sign-off (`signoff run signoff/mcs.toml --release`, run release-1.1)
ended in SIGNOFF PASS on the layout that a clean checkout of commit a89f0eb
builds with `make signoff` (run signoff-9). That layout is flow-10's, byte
for byte, so only the power and drop figures moved. Every check passes in
both modes (`func` and `shift`) at every corner, with the power-virus run as
the workload. The whole sign-off of `make signoff` failed on its record check
alone, because the virus power had moved from the recorded 193.3 mW. The new
figures were then recorded in `runs/signoff.csv` by a run of the bench and
power checks with `--record` (commit f5cf00d), since sign-off does not record
in a release run, and the release run followed in the same checkout. `make
handoff` built the hand-off views from that layout with the new virus
activity.

One item of the project's own flow check stands in `signoff/pending`, as a
target that three different attempts have missed: global routing ends with
11 gcell edges one track over its adjusted capacity, all with free tracks, at
the descriptor buffer's pin edges and under its lower west corner. The buffer
blocks M1 to M4 and signals stay on M1 to M7, so M6 alone carries wires
east-west across it, and about 530 cross each pin edge. The attempts, a later
grid trial and the measurements are in `runs/congestion.rst`. Detailed
routing ends without markers. Sign-off does not judge this figure.

The RTL was frozen at commit 308ecc6 (see the specification's Floorplan
section). Two units changed since, each for a failing timing report: the
rebase unit writes planes 4 to 7 into its plane sets from a register of
their own, and the input stage loads its skid entries under register
selects. The block is one flat level, so sign-off's timing is its flat
timing.

Figures below come from runs signoff-9 and release-1.1 (see
`runs/runs.csv`; release-1.1 gave the same figures as signoff-9), built from
commit a89f0eb, whose layout is that of flow-10
(commit e075ca7; see `runs/held-limits.rst`); later commits change records,
documents and scripts that the layout does not read. Power and IR figures
rest on the SRAMs' typical-only views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput (power-virus run) | at least 0.5 meshlets per lane per cycle | 0.5000 | signoff-9 bench |
| Latency beyond 16 cycles plus culling time | at most 0 cycles | 0 | signoff-9 bench |
| Draw header before every group | LANES/2 meshlets per cycle | 1.0 | signoff-9 bench |
| Line and branch coverage | 90% | 100% lines, 100% branches | signoff-9 coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 100%, 100% in control | signoff-9 mutants |
| Cells at synthesis | planned 85,000 | 92,411 (two lanes) | signoff-9 size |
| Placed cells (with scan, tree, repair) | | 117,907 | signoff-9 placement |
| Utilization | 62% at RTL freeze | 61.9% at freeze, 70.6% routed | flow-2, signoff-9 |
| Outline | 4:1, at most 46,656 um2 | 432 x 108 um, 46,656 um2 | signoff-9 goals |
| Setup slack, `func`, SS | at least 0 | +4.3 ps | signoff-9 slack |
| Setup slack, `func`, TT and FF | at least 0 | +101.3 ps, +147.5 ps | signoff-9 slack |
| Setup slack, `shift`, SS | at least 0 | +89.6 ps | signoff-9 slack |
| Hold slack, every mode and corner | at least 0 | +7.2 ps (FF) | signoff-9 slack |
| Clock skew in the core domain | at most 60 ps | 46.9 ps SS, 30.6 ps FF over flops and SRAM pins (own check), 46.5 ps (sign-off) | signoff-9 own checks, signoff-9 |
| Port registers from the mean arrival | within 30 ps | 18.9 ps (own check), 18.3 ps (sign-off) | signoff-9 own checks, signoff-9 |
| Clock pin slew at TT | at most 60 ps | 25.1 ps | signoff-9 clocks |
| Mean clock insertion delay at SS | | 403 ps (300 ps at TT, 241 ps at FF) | signoff-9 clocks |
| Slew, every net, SS | at most 320 ps | 268 ps | signoff-9 electrical |
| SLVT share | at most 35% of cells | 19.1% (22,471 of 117,907) | signoff-9 own checks |
| Power, virus run at TT (estimate) | | 222.8 mW, 113.0 mW in SRAMs, 25.1 mW in the clock | signoff-9 power |
| Static IR drop at the virus power | at most 2.4% (3% at 1.25 times) | 2.21% VDD (15.5 mV), 2.08% VSS (14.6 mV); 2.76% and 2.60% at 1.25 times | signoff-9 ir |
| Global-route overflow before detailed routing | none | 11 gcells, one track each (stands: three attempts missed) | signoff-9 own checks |
| DRC, LVS, routing, antennas | clean | clean (ASAP7 has no antenna rules) | signoff-9 |
| Router markers | none | 0 | signoff-9 own checks |
| Equivalence, final netlist to RTL | proven | proven (scan_en held at 0, clock gate copies merged) | signoff-9 own checks, signoff-9 equiv |
| Scan shift through all 16 chains | every chain | 16 of 16, 17,845 flops | signoff-9 own checks |

"signoff-9 own checks" are the project's checks that `make signoff` runs after
sign-off (`make own-checks`); CI runs the same checks on its own build. The
stamp check (`make check-stamps`) is one of them.

Power and IR figures rest on the SRAMs' typical-only views and are estimates.
The virus run draws the most power of the bench's sustained runs, 44.7 mW above
the next (random one-group draws), and the most logic power in every 54 um
square of the layout and in 61 of its 63 squares of 27 um
(`runs/virus-power.rst`). In the other two, which lie almost wholly under
macros and hold the least logic of the block, the fill run (a die 3 queue
bank, written twice as often because every meshlet survives) and the
credits run (the input stage under the descriptor buffer, 1 uW more) lead.
Their drops, from sign-off's IR check at their own power, are 1.86% and 1.64%
on VDD and 1.89% and 1.83% on VSS, so the block's drop figure is the
virus's. The worst VDD point is a clock buffer of region 0 at (63.3, 23.8) um
and the worst VSS point the west corner bank of die 0, between bumps. At
two lanes each queue gets 0.5 entries a cycle in the virus run, so "every
queue is read every cycle" holds only as far as entries exist, while
sign-off charges each SRAM at its full-rate power. The lane count was set to 2 by trial synthesis (see
`runs/trial-synthesis.rst`); at four lanes the block was 122,262 cells.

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
- a check that a copy of the build folder at another path finds every
  stage's inputs unchanged, and a copy with a changed netlist that must fail,
- the flow check of the routed design (unconstrained endpoints, constraints
  that match nothing, macros, supplies, unrouted nets, router markers, the
  global route's overflow and slack at SS and FF), which fails on any miss
  that `signoff/pending` does not list, and its bad input,
- the equivalence check of the final netlist against the RTL, and a changed
  netlist that must fail,
- the early sign-off of the placed design,
- the floorplan, scan-chain and routing-layer check, the SLVT share, clock
  skew and port-register check at SS and FF, and their bad inputs,
- the scan-shift simulation through every chain of the final netlist, and its
  bad inputs,
- a check that the bump feed points given to sign-off match the power grid,
- the hand-off timing models against flat timing of the routed netlist, and a
  model with one arc changed that must fail.

A clean run takes about 30 minutes.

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
reruns only when the content of its inputs changes. The stamps name files by
their paths inside the build folder or the repository, so a moved build
folder reruns nothing (`make check-stamps`). `make picture` draws the
placed layout, `make picture-routed` the routed one, `make picture-congestion`
the global route's overflow and `make picture-drop` the static drop of both
rails from a sign-off run.
`make handoff` builds the hand-off views (see `doc/integration.rst`).
`make bump-sources` rewrites `signoff/bumps.toml` after a change
of the power grid.

Sign-off's timing is flat timing of the whole block. The project's own checks
above hold the figures that the specification sets and sign-off does not
judge against a limit (clock skew, SLVT share, the scan chains), at the
specification's limits.
