# Mullein-MCS

Mullein-MCS is the meshlet-culling command splitter of a four-die graphics
processor. It takes task groups of up to 32 meshlets on a 512-bit descriptor
stream, culls each meshlet against the draw's frustum planes and normal cone,
and writes every survivor, in API order, into the queue of each die whose
screen region it overlaps. It is one flat ASAP7 block (`mcs_top`) clocked at
1.45 GHz, with two culling lanes and 18 SRAM macros.

![Routed layout of release 1.4, run grade-signoff-2](doc/images/routed.png)

The final layout of release 1.4, the 1.5 GHz grade (run grade-signoff-2,
drawn by `make fast-picture`), with its cells and macros (wires and power
straps are too fine to show at this scale) and the spare cells in green:
the two descriptor-buffer macros at the north centre with the descriptor
pins on either side of them, the sixteen queue banks along the south edge
in mirrored pairs, each macro spaced from its neighbours, and the lanes,
rebase unit and queue logic in the band between. The retire unit is fenced
in the middle of the south edge. The 33 spare groups stand on a grid of
about 36 um, in the pin channels between the banks and in the retire
fence. The floorplan is release 1.2's. Release 1.3's layout, with the ECO's
rewired nets, is kept in `doc/images/routed-1.3.png` and
`doc/images/eco-zoom.png`.

![Static drop of VSS, run grade-signoff-2](doc/images/drop-vss.png)

The static drop of VSS under the virus run of release 1.4 at 1.5 GHz, from
sign-off's drop analysis of that layout (`make GRADE=fast picture-drop
SIGNOFF_RUN=build/signoff/mcs-fast`), green for none to red at the limit
of 2.4%. The drop of VDD (`doc/images/drop-vdd.png`), release 1.3's maps
(`doc/images/drop-vss-1.3.png`, `drop-vdd-1.3.png`), the clock nets of
release 1.2 (`doc/images/clock.png`), and the global route's overflow of
release 1.2 (`doc/images/congestion.png`) are drawn beside it.

## Status

Release 1.4 is signed off: release 1.3's function laid out again so that it
signs off with `clk_core` at 666.67 ps (1.5 GHz) in `func` at SS, with the
same OCV, uncertainty and port budgets. Port budgets are absolute and hold
does not depend on the period, so this layout also meets 689.65 ps and
release 1.4 covers both the 1.45 GHz and the 1.5 GHz parts. The sources are
release 1.3's patched copies (`ID` reads 0x4D430102), and the grade is
reached by synthesis and layout alone: `make GRADE=fast` with its own
constraints, settings, design description and build folder (see Building
and testing, and the specification's 1.5 GHz grade section). `make
fast-signoff` with `--record` from a clean checkout of commit c033987 built
the grade and signed it off (run grade-signoff-2): SIGNOFF PASS on 28
checks, in both modes at every corner, with the virus run at 666.67 ps for
power and IR, and every own check of the grade passed but the listed
overflow. The release run (`signoff run signoff/mcs-fast.toml --release`,
run release-1.4) ended in SIGNOFF PASS in that checkout at commit cf829c6,
which adds the recorded figures and changes no layout input. `make
fast-handoff`, which `make handoff` now runs, built the views of release 1.4
there, and their timing models agree with flat timing of the grade's
netlist within 10 ps at every corner. The closure is in
`runs/grade-1.rst`: drawing the held limits of the rebase unit to the
product registers that launch their stage and placing the rest again
around them took placed setup from -60.9 to +2.8 ps, and an SLVT swap on
the closest routed paths gave the last picoseconds.

One `make signoff` with `--record` from a clean checkout of commit ffd4bd4
then built and signed off all three layouts in one run (runs signoff-14,
eco-signoff-3 and grade-signoff-3): SIGNOFF PASS on the 1.2 base (28
checks), the 1.3 ECO (29) and the grade (28), the base's and the ECO's final
netlists and DEFs equal to their frozen digests, and every own check of each
layout passed but the listed overflow. The grade's final DEF and netlist
equal those of grade-signoff-2, and the recorded figures of the three
configurations came out unchanged. The virus's lead over the other
sustained runs was measured on the grade's layout in that checkout (run
grade-tiles-2, `make fast-design fast-tiles` beside the base's sign-off,
then checked and compared again inside `make signoff`; see
`runs/grade-1.rst`).

Release 1.3 stays signed off and buildable (`make eco-gds`, `make
eco-handoff`). It adds `STATUS[1]` (`draw_ready`) and a
revision field in `ID` (0x4D430102; see the interface's register map and its
releases section) as a metal-only ECO on the release 1.2 database: the
patches to copies of the RTL, the model and the testbench are in `eco/`, and
`make eco-layout` applies the change with 12 spare cells already placed,
routing only the 24 nets it touched. `make signoff` with `--record` from a
clean checkout of commit a5ada44 built the release 1.2 base from the
sources, signed it off (run signoff-12), then built the ECO layout and
signed it off (run eco-signoff-2): SIGNOFF PASS on both, in both modes
(`func` and `shift`) at every corner, with the virus run on each netlist as
the workload for power and IR, and every own check passed but the listed
overflow below, on both layouts. The ECO's sign-off compares it with the
release 1.2 layout (`frozen`): 0 cells added, removed, resized or moved,
and only metal and vias changed (M2 to M7 and V1 to V6; see
`runs/eco-1.rst`). Its figures were committed as 79c7cff, and the release
run of the ECO's configuration (`signoff run signoff/mcs-eco.toml
--release`, run release-1.3) ended in SIGNOFF PASS in that checkout at
commit 79c7cff (30 checks passed, `record` within its bounds). `make
handoff` built the views of release 1.3 there, and their timing models
agree with flat timing of the ECO netlist within 10 ps at every corner.

Release 1.2 is signed off too (runs signoff-11 and release-1.2, and again
signoff-12 above, whose figures equal signoff-11's). It is the layout of
release 1.1 rebuilt with 33 groups of spare cells (396 cells), so that a
later logic fix can be made in metal and vias alone (see the
specification's spare cell section). Its RTL is that of release 1.1, but
release 1.2 differs from 1.1 in every layer of the layout. The first whole
sign-off of the spare base (signoff-10) failed on one item, a port left on
logic by setup repair; the timing ECO now buffers such ports
(`runs/spare-base.rst`, which also compares 1.1 and 1.2). The scripts,
checks and RTL of release 1.2 are frozen, and `make` rebuilds its database
from them exactly: signoff-12's base DEF equals that of signoff-11 byte
for byte.

One item of the project's own flow check stands in `signoff/pending`, as a
target that three different attempts have missed: global routing ends with
12 gcell edges one track over its adjusted capacity in release 1.2, whose
routing release 1.3 keeps but for 24 nets (11 in 1.1), all with free tracks, at the descriptor buffer's pin edges and under
its lower west corner. The buffer blocks M1 to M4 and signals stay on M1 to
M7, so M6 alone carries wires east-west across it, and about 530 cross each
pin edge. The attempts, a later grid trial and the measurements are in
`runs/congestion.rst`. Detailed routing ends without markers. Sign-off does
not judge this figure. The grade's layout ends global routing with 34 such
edges, at the same pin edges, and its detailed routing ends without markers
too. The grade's first run, with the base's placement of the held limits,
had 22. The grade's closure began detailed routing with this overflow,
beyond the base's 12 (`runs/grade-1.rst`). Counted afterwards, the grade's
layout takes 16 to 27 more nets across the buffer on M6 than the base's,
and 27 of its 34 gcells lie at the east pin edge. Two changes to its global
routing alone were then tried on its clock tree database and not kept: an
incremental route opened before the repair (34) and a whole global route
after it (30, with setup at SS 89 ps worse); its placement and floorplan
were not tried (`runs/congestion.rst`, runs grade-ovf-1 and grade-ovf-2).

The RTL was frozen at commit 308ecc6 (see the specification's Floorplan
section). Two units changed since, each for a failing timing report: the
rebase unit writes planes 4 to 7 into its plane sets from a register of
their own, and the input stage loads its skid entries under register
selects. The block is one flat level, so sign-off's timing is its flat
timing.

Figures in the first table are those of release 1.4, from run
grade-signoff-2 (the grade's whole sign-off with `--record` in a clean
checkout of commit c033987) and its own checks in the same checkout, and
from release-1.4 (commit cf829c6, same layout). Run grade-signoff-3 (the
one `make signoff` of commit ffd4bd4) gave the same layout and figures, and
eco-signoff-3 the same as eco-signoff-2. Where release 1.3 (run
eco-signoff-2) differs, its figure follows in brackets. Cell counts keep
the 396 spare cells apart. Power and IR figures rest on the SRAMs'
typical-only views and are estimates.

| Target | Specification | Measured, release 1.4 [1.3] | Run |
|---|---|---|---|
| Core clock | 689.65 ps; the grade 666.67 ps | 666.67 ps in `func` (design description and constraints) [689.65] | grade-signoff-2 sdc |
| Throughput (power-virus run) | at least 0.5 meshlets per lane per cycle | 0.5000 | grade-signoff-2 bench |
| Latency beyond 16 cycles plus culling time | at most 0 cycles | 0 | grade-signoff-2 bench |
| Line and branch coverage | 90% | 100% lines, 100% branches | grade-signoff-2 coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 100%, 100% in control | grade-signoff-2 mutants |
| Cells at synthesis | planned 85,000 | 92,955 logic cells, 93,479 in all [93,426] | grade-signoff-2 size |
| Placed cells (with scan, tree, repair) | | 117,553 logic cells [117,692] and 396 spare cells, none in use [12] | grade-signoff-2 placement, own checks |
| Utilization | 62% at RTL freeze | 62.2% at the floorplan, 70.9% routed [70.8%] | grade-signoff-2 |
| Outline, pin sides, layers, bumps | 432 x 108 um, M1 to M7 | as release 1.2 | grade-signoff-2 goals, routing; own checks |
| Setup slack, `func`, SS | at least 0 | +4.1 ps [+7.9] | grade-signoff-2 slack |
| Setup slack, `func`, TT and FF | at least 0 | +87.0 ps, +126.9 ps [+98.7, +144.5] | grade-signoff-2 slack |
| Setup slack, `shift`, SS | at least 0 | +69.3 ps [+16.2] | grade-signoff-2 slack |
| Hold slack, every mode and corner | at least 0 | +1.6 ps (FF) [+7.2] | grade-signoff-2 slack |
| Clock skew in the core domain | at most 60 ps | 47.8 ps SS, 34.0 ps FF (own check) [51.7, 29.0], 41.8 ps (sign-off) [43.2] | grade-signoff-2 own checks, grade-signoff-2 |
| Port registers from the mean arrival | within 30 ps | 22.1 ps (own check) [17.9], 19.6 ps (sign-off) [15.8] | grade-signoff-2 own checks, grade-signoff-2 |
| Clock pin slew at TT | at most 60 ps | 32.0 ps [23.2] | grade-signoff-2 clocks |
| Mean clock insertion delay | | 394 ps at SS, 296 ps at TT, 240 ps at FF [401, 295, 236] | grade-signoff-2 clocks |
| Slew, every net, SS | at most 320 ps | 277 ps at `rebuffer28063/A` [293] | grade-signoff-2 electrical |
| SLVT share | at most 35% of cells | 27.5% (32,308 of 117,553 cells) [22.2%] | grade-signoff-2 own checks |
| Power, virus run at TT at 1.5 GHz (estimate) | | 237.4 mW, 115.7 mW in SRAMs, 26.7 mW in the clock [224.2, 113.0, 25.6 at 1.45 GHz] | grade-signoff-2 power |
| Static IR drop at the virus power | at most 2.4% (3% at 1.25 times) | 2.11% VDD (14.7 mV), 2.28% VSS (16.0 mV) [2.10%, 2.12%] | grade-signoff-2 ir |
| Drop scaled to the SRAMs' 1.5 GHz power (times 1.0345) | at most 2.4% | 2.18% VDD, 2.36% VSS; 2.73% and 2.95% at 1.25 times | grade-signoff-2 goals (`ir_drop_scaled_pct`), `make fast-drop` |
| Global-route overflow before detailed routing | none | 34 gcells, one track each [12] (stands: see below) | grade-signoff-2 own checks |
| DRC, LVS, routing, antennas | clean | clean (ASAP7 has no antenna rules) | grade-signoff-2 |
| Router markers | none | 0 | grade-signoff-2 own checks |
| Equivalence, final netlist to RTL | proven | proven against the patched RTL (scan_en held at 0, clock gate copies merged) | grade-signoff-2 own checks, grade-signoff-2 equiv |
| Scan shift through all 16 chains | every chain | 16 of 16, 17,879 flops (33 spares among them) | grade-signoff-2 own checks |
| Spare cells | groups on a grid of about 36 um | 33 groups, 396 cells, each near its point, tied, dont_touch, flops at chain ends | grade-signoff-2 own checks |

The second table holds the figures of release 1.3, from runs eco-signoff-2 (the ECO
layout's sign-off inside `make signoff`) and release-1.3 (see
`runs/runs.csv`), built from commit a5ada44. Later commits change shared
scripts only where their defaults keep both layouts, which CI shows by
comparing each rebuilt final netlist and DEF with the frozen digests. Where release
1.2 (run signoff-12, same checkout) differs, its figure follows in
brackets. Cell counts keep the 396 spare cells apart. Power and IR figures
rest on the SRAMs' typical-only views and are estimates.

| Target | Specification | Measured, release 1.3 [1.2] | Run |
|---|---|---|---|
| Throughput (power-virus run) | at least 0.5 meshlets per lane per cycle | 0.5000 | eco-signoff-2 bench |
| Latency beyond 16 cycles plus culling time | at most 0 cycles | 0 | eco-signoff-2 bench |
| Draw header before every group | LANES/2 meshlets per cycle | 1.0 | eco-signoff-2 bench |
| Line and branch coverage | 90% | 100% lines (617 of 617 [616 of 616]), 100% branches (253 of 253) | eco-signoff-2 coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 100% (30 of 30), 100% in control (20 of 20) | eco-signoff-2 mutants |
| Cells at synthesis | planned 85,000 | 92,955 [92,411] (two lanes) | eco-signoff-2 size |
| Placed cells (with scan, tree, repair) | | 117,692 logic cells and 396 spare cells, 12 of them in use [none] | eco-signoff-2 placement |
| Utilization | 62% at RTL freeze | 61.9% at freeze, 70.8% routed | flow-2, eco-signoff-2 |
| Outline | 4:1, at most 46,656 um2 | 432 x 108 um, 46,656 um2 | eco-signoff-2 goals |
| ECO against release 1.2 | metal and vias only | 0 cells added, removed, resized or moved; 24 nets rerouted; M2 to M7 and V1 to V6 changed | eco-signoff-2 frozen and goals, own checks |
| Setup slack, `func`, SS | at least 0 | +7.9 ps | eco-signoff-2 slack |
| Setup slack, `func`, TT and FF | at least 0 | +98.7 ps, +144.5 ps [+98.8, +143.8] | eco-signoff-2 slack |
| Setup slack, `shift`, SS | at least 0 | +16.2 ps, on the new address path [+73.7] | eco-signoff-2 slack |
| Hold slack, every mode and corner | at least 0 | +7.2 ps (FF) | eco-signoff-2 slack |
| Clock skew in the core domain | at most 60 ps | 51.7 ps SS, 29.0 ps FF over flops and SRAM pins (own check), 43.2 ps (sign-off) | eco-signoff-2 own checks, eco-signoff-2 |
| Port registers from the mean arrival | within 30 ps | 17.9 ps (own check), 15.8 ps (sign-off) | eco-signoff-2 own checks, eco-signoff-2 |
| Clock pin slew at TT | at most 60 ps | 23.2 ps | eco-signoff-2 clocks |
| Mean clock insertion delay at SS | | 401 ps (295 ps at TT, 236 ps at FF) | eco-signoff-2 clocks |
| Slew, every net, SS | at most 320 ps | 293 ps at `spare_08_buf_1/A` [273] | eco-signoff-2 electrical |
| SLVT share | at most 35% of cells | 22.2% (26,089 of 117,692 logic cells) | eco-signoff-2 own checks |
| Power, virus run at TT (estimate) | | 224.2 mW, 113.0 mW in SRAMs, 25.6 mW in the clock | eco-signoff-2 power |
| Static IR drop at the virus power | at most 2.4% (3% at 1.25 times) | 2.10% VDD (14.7 mV), 2.12% VSS (14.8 mV); 2.63% and 2.65% at 1.25 times (scaled, as static drop is linear in the current) | eco-signoff-2 ir |
| Global-route overflow before detailed routing | none | 12 gcells, one track each (stands: three attempts missed) | signoff-12 own checks |
| DRC, LVS, routing, antennas | clean | clean (ASAP7 has no antenna rules) | eco-signoff-2 |
| Router markers | none | 0 | eco-signoff-2 own checks |
| Equivalence, final netlist to RTL | proven | proven against the patched RTL (scan_en held at 0, clock gate copies merged; the holding register named at its spare flop) | eco-signoff-2 own checks, eco-signoff-2 equiv |
| Scan shift through all 16 chains | every chain | 16 of 16, 17,878 flops (33 spares among them, the used one at the end of chain 1) | eco-signoff-2 own checks |
| Spare cells | groups on a grid of about 36 um | 33 groups, 396 cells, each near its point, tied, dont_touch, flops at chain ends; 384 free after the ECO | eco-signoff-2 own checks |

"own checks" are the project's checks that `make signoff` runs after each
sign-off: `make own-checks` on the base, `make eco-checks` on the ECO
layout. CI runs the base's checks, the ECO stage and the comparison of the
two layouts on its own build. The stamp check (`make check-stamps`) is one
of them.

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
virus's. That comparison was not repeated on releases 1.2 and 1.3, whose
logic and virus power (224.2 against 222.8 mW) changed little. On the
layout of release 1.4 at 1.5 GHz (`make fast-tiles`, run grade-tiles-1) the
virus drew 237.4 mW against 187.6 mW for the next run (random draws) and
led in every square of 54 um and of 27 um. In releases
1.2 and 1.3 the worst VDD point is a clock buffer of region 0 at (63.3,
16.7) um and the worst VSS point a clock buffer over the die 3 banks at
(405.3, 10.0) um. At two lanes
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
- the flow at full size from synthesis to the GDS (about 8 minutes on 8
  threads), with the 1.5 GHz grade's flow beside it on 7 threads,
- the comparison of the base's final netlist and DEF with the digests of
  release 1.2 (`make check-frozen`), and a copy with one changed DEF line
  that must fail (`make test-check-frozen`),
- a check that a copy of the build folder at another path finds every
  stage's inputs unchanged, and a copy with a changed netlist that must fail,
- the flow check of the routed design (unconstrained endpoints, constraints
  that match nothing, macros, supplies, unrouted nets, router markers, the
  global route's overflow and slack at SS and FF), which fails on any miss
  that `signoff/pending` does not list, and its bad input, then the same
  flow check on the grade's layout (`make fast-check-flow`),
- the equivalence check of the final netlist against the RTL, and a changed
  netlist that must fail,
- the early sign-off of the placed design,
- the floorplan, scan-chain and routing-layer check with the spare-cell
  grid, the SLVT share, clock skew and port-register check at SS and FF, and
  their bad inputs,
- the scan-shift simulation through every chain of the final netlist, and its
  bad inputs,
- the metal-only ECO of release 1.3 on this build's layout (`make
  eco-layout`), the comparison of its final netlist and DEF with the digests
  of release 1.3 (`make eco-check-frozen`), the comparison of the base's and
  the ECO's final DEFs, in
  which only the touched nets may differ (`make eco-layout-diff`), and a
  copy with one wire of an untouched net moved that must fail,
- a check that the bump feed points given to sign-off match the power grid,
- the hand-off timing models against flat timing of the routed netlist, and a
  model with one arc changed that must fail.

A clean run on a fresh clone of commit 2ca8111 with an empty home and
nothing beside it gave "ci: 30 passed, 0 failed" in 28 minutes; the base's
flow took 488 s and the grade's, beside it on 7 threads, 516 s. Earlier,
commit 60a02a5 took 33 minutes the same way, and commit cf829c6, beside
the release sign-off and the grade's power runs, 38 minutes.

The bench's `virus` run is the power-virus stimulus, and `make virus-activity`
writes its activity for the final netlist to `build/mcs/virus/mcs_top.saif`
(see `doc/integration.rst`). With two lanes each die queue receives only 0.5
entries a cycle, so the run asserts that a queue is read in every cycle in
which it holds a released entry, not in every cycle. Sign-off charges each
SRAM its full-rate power either way.

The whole sign-off and the project's own checks, rebuilding from the sources
to the GDS, for the base, its ECO and the 1.5 GHz grade (up to about 36 GB
for each sign-off, which run one at a time; the grade's flow runs beside the
base's sign-off):

    make signoff

The ECO of release 1.3 has targets of its own, in `build/eco/`: `make
eco-sources` (the patched copies), `eco-synth` (their synthesis, for
sign-off's equivalence and the ECO's hints), `eco-layout` and `eco-gds` (the
ECO on the base's final database), `eco-checks` (the own checks on the ECO
layout, the comparison of the two layouts among them), `eco-signoff`
(`signoff run signoff/mcs-eco.toml`, with the frozen check against the base,
then `eco-checks`), `eco-paths` (the new paths' slack with the parasitics of
the ECO's sign-off run, at SS and FF in both modes) and `eco-picture`.
`make signoff` runs `eco-signoff` after the base's sign-off and own checks,
so it builds and signs off both layouts (118 minutes for signoff-12 and
eco-signoff-2), then `fast-signoff` and `fast-tiles` for the grade.

The base's and the ECO's final netlists and DEFs must equal the SHA-256
digests in `frozen/digests.txt`, which `scripts/frozen_digests.py` wrote
from the release 1.3 record build at eight threads (`make frozen-digests`
writes them again). `make check-frozen` and `make eco-check-frozen` compare
a build with them and open the base's and the ECO's own checks.

The 1.5 GHz grade of release 1.4 is the flow run with `GRADE=fast`: the
patched sources, the constraints in `constraints/fast/`, the settings in
`flow/fast/` (read after the base's), the build folder `build/fast/` and
the sign-off configuration `signoff/mcs-fast.toml`, whose design
description (`build/fast/design.json`, written by
`scripts/grade_design.py`) gives `clk_core` 666.67 ps. Its targets are
`make fast-gds`, `fast-check-flow`, `fast-checks` (the base's own checks in
the grade's folder, then `fast-drop`), `fast-signoff`, `fast-drop` (each
rail's drop from the grade's sign-off run times 1.0345, at most 2.4%) with
its bad input `test-fast-drop`, `fast-tiles` (the virus against the other
sustained runs, tile by tile), `fast-picture` and `fast-handoff`.
`scripts/path_classes.tcl` lists the worst setup path of each class of a
stage's database (`make run-script SCRIPT=scripts/path_classes.tcl`).

Each stage (`synth`, `floorplan`, `tapcell`, `pdn`, `scan`, `place`, `cts`,
`route`, `eco`, `final`, `gds`) writes its database under `build/mcs/` and
reruns only when the content of its inputs changes. The stamps name files by
their paths inside the build folder or the repository, so a moved build
folder reruns nothing (`make check-stamps`). `make picture` draws the
placed layout, `make picture-routed` the routed one, `make picture-congestion`
the global route's overflow and `make picture-drop` the static drop of both
rails from a sign-off run.
`make handoff` builds the hand-off views of release 1.4 from the grade's
layout (`make fast-handoff`), `make eco-handoff` those of release 1.3 from
the ECO layout, and `make handoff-build` those of a build folder's own
layout, release 1.2 for `build/mcs` (see `doc/integration.rst`).
`make bump-sources` rewrites `signoff/bumps.toml` after a change
of the power grid.

Sign-off's timing is flat timing of the whole block. The project's own checks
above hold the figures that the specification sets and sign-off does not
judge against a limit (clock skew, SLVT share, the scan chains), at the
specification's limits.
