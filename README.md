# Mullein-MCS

Mullein-MCS is the meshlet-culling command splitter of a four-die graphics
processor. It takes task groups of up to 32 meshlets on a 512-bit descriptor
stream, culls each meshlet against the draw's frustum planes and normal cone,
and writes every survivor, in API order, into the queue of each die whose
screen region it overlaps. It is one flat ASAP7 block (`mcs_top`) clocked at
1.45 GHz, with two culling lanes and 18 SRAM macros.

![Routed layout, run flow-12](doc/images/routed.png)

The final layout of release 1.2 (run flow-12), drawn by `make picture-routed`
with its cells and macros (wires and power straps are too fine to show at
this scale) and the spare cells highlighted in green: the two
descriptor-buffer macros at the north centre with the descriptor pins on
either side of them, the sixteen queue banks along the south edge in mirrored
pairs, each macro spaced from its neighbours, and the lanes, rebase unit and
queue logic in the band between. The retire unit is fenced in the middle of
the south edge. The 33 spare groups stand on a grid of about 36 um, in the
pin channels between the banks and in the retire fence.

![Static drop of VSS, run release-1.2](doc/images/drop-vss.png)

The static drop of VSS under the virus run, from sign-off's drop analysis of
the same layout (`make picture-drop`), green for none to red at the limit of
2.4%. The clock nets (`doc/images/clock.png`), the drop of VDD and the global
route's overflow (`doc/images/congestion.png`) are drawn beside it.

## Status

Release 1.2 is signed off. It is the layout of release 1.1 rebuilt with 33
groups of spare cells (396 cells), so that a later logic fix can be made in
metal and vias alone (see the specification's spare cell section). The RTL
is that of release 1.1, but release 1.2 differs from 1.1 in every layer of
the layout. `make signoff` from a clean checkout of commit 4c2d303 (run
signoff-11, with `--record`) ended in SIGNOFF PASS in both modes (`func` and
`shift`) at every corner, with the power-virus run as the workload, and
every own check passed but the listed overflow below. Its figures were
committed as b840922, and the release run of sign-off (`signoff run
signoff/mcs.toml --release`, run release-1.2) ended in SIGNOFF PASS in that
checkout. The first whole sign-off of the spare base (signoff-10) failed on
one item, a port left on logic by setup repair; the timing ECO now buffers
such ports (`runs/spare-base.rst`, which also compares 1.1 and 1.2). The
scripts, checks and RTL of release 1.2 are frozen: `make` rebuilds its
database from them exactly.

Release 1.3 is open. It adds `STATUS[1]` (`draw_ready`) and a revision field
in `ID` (see the interface's register map and its releases section) as a
metal-only ECO on the release 1.2 database: the change is specified, the
patches to copies of the RTL, the model and the testbench are in `eco/`, and
`make eco-layout` applies it with 12 spare cells and routes only the 24 nets
it touched (`runs/eco-1.rst`). The whole sign-off of the ECO layout
(`signoff run signoff/mcs-eco.toml`, run eco-signoff-1, in the checkout of
release 1.2 at commit c143357) passed every check in both modes at every
corner, the frozen check against release 1.2 among them (0 cells added,
removed, resized or moved, only metal and vias changed), but failed on
`record`, since no figures of the ECO's configuration are recorded yet. Its
own checks (`make eco-checks`) passed. No `make signoff` that builds and
signs off both layouts from one clean checkout, no `--record` run and no
release run of the ECO have been made, so release 1.3 is not signed off.

One item of the project's own flow check stands in `signoff/pending`, as a
target that three different attempts have missed: global routing ends with
12 gcell edges one track over its adjusted capacity in release 1.2 (11 in
1.1), all with free tracks, at the descriptor buffer's pin edges and under
its lower west corner. The buffer blocks M1 to M4 and signals stay on M1 to
M7, so M6 alone carries wires east-west across it, and about 530 cross each
pin edge. The attempts, a later grid trial and the measurements are in
`runs/congestion.rst`. Detailed routing ends without markers. Sign-off does
not judge this figure.

The RTL was frozen at commit 308ecc6 (see the specification's Floorplan
section). Two units changed since, each for a failing timing report: the
rebase unit writes planes 4 to 7 into its plane sets from a register of
their own, and the input stage loads its skid entries under register
selects. The block is one flat level, so sign-off's timing is its flat
timing.

Figures below come from runs signoff-11 and release-1.2 (see
`runs/runs.csv`), built from commit 4c2d303, whose layout is that of
flow-12 byte for byte; later commits change records, documents, the ECO and
scripts that the base layout does not read. Cell counts keep the 396 spare
cells apart. Power and IR figures rest on the SRAMs' typical-only views and
are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput (power-virus run) | at least 0.5 meshlets per lane per cycle | 0.5000 | signoff-11 bench |
| Latency beyond 16 cycles plus culling time | at most 0 cycles | 0 | signoff-11 bench |
| Draw header before every group | LANES/2 meshlets per cycle | 1.0 | signoff-11 bench |
| Line and branch coverage | 90% | 100% lines (616 of 616), 100% branches (253 of 253) | release-1.2 coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 100% (30 of 30), 100% in control (20 of 20) | release-1.2 mutants |
| Cells at synthesis | planned 85,000 | 92,411 (two lanes) | signoff-11 size |
| Placed cells (with scan, tree, repair) | | 117,692 logic cells and 396 spare cells | signoff-11 placement |
| Utilization | 62% at RTL freeze | 61.9% at freeze, 70.8% routed | flow-2, signoff-11 |
| Outline | 4:1, at most 46,656 um2 | 432 x 108 um, 46,656 um2 | signoff-11 goals |
| Setup slack, `func`, SS | at least 0 | +7.9 ps | signoff-11 slack |
| Setup slack, `func`, TT and FF | at least 0 | +98.8 ps, +143.8 ps | signoff-11 slack |
| Setup slack, `shift`, SS | at least 0 | +73.7 ps | signoff-11 slack |
| Hold slack, every mode and corner | at least 0 | +7.2 ps (FF) | signoff-11 slack |
| Clock skew in the core domain | at most 60 ps | 51.7 ps SS, 29.0 ps FF over flops and SRAM pins (own check), 43.2 ps (sign-off) | signoff-11 own checks, signoff-11 |
| Port registers from the mean arrival | within 30 ps | 17.9 ps (own check), 15.8 ps (sign-off) | signoff-11 own checks, signoff-11 |
| Clock pin slew at TT | at most 60 ps | 23.2 ps | signoff-11 clocks |
| Mean clock insertion delay at SS | | 401 ps (295 ps at TT, 236 ps at FF) | signoff-11 clocks |
| Slew, every net, SS | at most 320 ps | 273 ps | signoff-11 electrical |
| SLVT share | at most 35% of cells | 22.2% (26,089 of 117,692 logic cells) | signoff-11 own checks |
| Power, virus run at TT (estimate) | | 224.2 mW, 113.0 mW in SRAMs, 25.6 mW in the clock | signoff-11 power |
| Static IR drop at the virus power | at most 2.4% (3% at 1.25 times) | 2.10% VDD (14.7 mV), 2.12% VSS (14.8 mV); 2.63% and 2.65% at 1.25 times | signoff-11 ir |
| Global-route overflow before detailed routing | none | 12 gcells, one track each (stands: three attempts missed) | signoff-11 own checks |
| DRC, LVS, routing, antennas | clean | clean (ASAP7 has no antenna rules) | signoff-11 |
| Router markers | none | 0 | signoff-11 own checks |
| Equivalence, final netlist to RTL | proven | proven (scan_en held at 0, clock gate copies merged) | signoff-11 own checks, signoff-11 equiv |
| Scan shift through all 16 chains | every chain | 16 of 16, 17,878 flops (33 spares among them) | signoff-11 own checks |
| Spare cells | groups on a grid of about 36 um | 33 groups, 396 cells, each near its point, tied, dont_touch, flops at chain ends | signoff-11 own checks |

"signoff-11 own checks" are the project's checks that `make signoff` runs after
sign-off (`make own-checks`); CI runs the same checks on its own build. The
stamp check (`make check-stamps`) is one of them.

Power and IR figures rest on the SRAMs' typical-only views and are estimates.
On the layout of release 1.1 the virus run drew the most power of the bench's
sustained runs, 44.7 mW above the next (random one-group draws), and the most
logic power in every 54 um square of the layout and in 61 of its 63 squares
of 27 um (`runs/virus-power.rst`). In the other two, which lie almost wholly
under macros and hold the least logic of the block, the fill run (a die 3
queue bank, written twice as often because every meshlet survives) and the
credits run (the input stage under the descriptor buffer, 1 uW more) led.
Their drops, from sign-off's IR check at their own power, were 1.86% and
1.64% on VDD and 1.89% and 1.83% on VSS, so the block's drop figure is the
virus's. That comparison was not repeated on release 1.2, whose logic and
virus power (224.2 against 222.8 mW) changed little. In release 1.2 the worst
VDD point is a clock buffer of region 0 at (63.3, 16.7) um and the worst VSS
point a clock buffer over the die 3 banks at (405.3, 10.0) um. At two lanes
each queue gets 0.5 entries a cycle in the virus run, so "every queue is
read every cycle" holds only as far as entries exist, while sign-off charges
each SRAM at its full-rate power. The lane count was set to 2 by trial synthesis (see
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
- the sign-off checks of the patched sources and testbench of release 1.3
  (`make eco-bench`: lock, design and bench on `signoff/mcs-eco.toml`), and
  the patched testbench on the unpatched RTL, which must fail with its new
  checks' messages (`make test-eco-bench`),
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
- the floorplan, scan-chain and routing-layer check with the spare-cell
  grid, the SLVT share, clock skew and port-register check at SS and FF, and
  their bad inputs,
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
to the GDS, for the base and then for its ECO (up to about 36 GB):

    make signoff

The ECO of release 1.3 has targets of its own, in `build/eco/`: `make
eco-sources` (the patched copies), `eco-synth` (their synthesis, for
sign-off's equivalence and the ECO's hints), `eco-layout` and `eco-gds` (the
ECO on the base's final database), `eco-checks` (the own checks on the ECO
layout) and `eco-signoff` (`signoff run signoff/mcs-eco.toml`, with the
frozen check against the base, then `eco-checks`). `make signoff` runs
`eco-signoff` after the base's sign-off and own checks, so it builds and
signs off both layouts (about 2.5 hours). Release 1.2 was signed off before
this step was added, and no `make signoff` with it has run yet.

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
