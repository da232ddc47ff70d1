# Mullein-MCS

Mullein-MCS is the meshlet-culling command splitter of a four-die graphics
processor. It takes task groups of up to 32 meshlets on a 512-bit descriptor
stream, culls each meshlet against the draw's frustum planes and normal cone,
and writes every survivor, in API order, into the queue of each die whose
screen region it overlaps. It is one flat ASAP7 block (`mcs_top`) with two
culling lanes and 18 SRAM macros, laid out for 1.5 GHz so that the same
layout serves the 1.45 GHz part as well.

<img src="doc/images/routed-1.6.png" width="720" alt="Routed layout of release 1.6, run reset-eco-signoff-1">

The routed layout of release 1.6 (run reset-eco-signoff-1, drawn by `make
reset-eco-picture`). The two descriptor-buffer macros stand at the north
centre, the sixteen queue banks along the south edge in mirrored pairs, and
the lanes, rebase unit and queue logic fill the band between. The retire unit
is fenced in the middle of the south edge, and the 33 spare-cell groups show
as small green marks. Wires, power straps and the eight cells of the ECO are
too fine to show at this scale.

## Targets and results

The table gives release 1.6, the ECO on release 1.5's layout that lowers
every die's valid in the cycle in which a core reset takes effect, with
release 1.5's figure in brackets where the two differ. Run
reset-eco-signoff-1 is the sign-off of release 1.6 by one `make
reset-eco-signoff SIGNOFF="signoff run --record"` from a clean checkout of
commit d981d68, and "own checks" are the project's checks that it runs after
sign-off in the same checkout (`make reset-eco-checks`). Release 1.5's
figures come from fast-b-signoff-1 (commit 3ebe235). Cell counts keep the
396 spare cells apart. Figures marked "estimate" rest on the SRAMs' typical-only
views. The tables of earlier releases are in [Releases](doc/releases.rst).

| Target | Specification | Release 1.6 [1.5] | Run and check | Commit |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 29 checks | reset-eco-signoff-1 | d981d68 |
| Release run | SIGNOFF PASS | PASS, 30 checks, `record` within its bounds [30] | release-1.6 | 6f7fa0a |
| Hand-off timing models against flat timing | within 10 ps (views check) | within 10 ps at every corner | release-1.6 (`make handoff` in its checkout) | 6f7fa0a |
| Die ports while the core logic is in reset | no port accepts a transfer | every `die<d>_valid` low from the third core edge after `rst_core_n` falls until the reset ends [high at the third edge with an entry waiting] | reset-eco-signoff-1 bench (`resets` runs), CI (`test-reset-eco-bench`) | d981d68 |
| Core clock | 689.65 ps, and 666.67 ps for the 1.5 GHz part | 666.67 ps in `func` | reset-eco-signoff-1 sdc | d981d68 |
| Logic power, virus at TT at 1.5 GHz (estimate) | at most 115.0 mW | 114.3 mW | reset-eco-signoff-1 goals (`logic_power_mw`) | d981d68 |
| Hold slack, every mode and corner | at least +6.0 ps | +9.8 ps at FF, both modes | reset-eco-signoff-1 slack, goals | d981d68 |
| Setup slack, `func`, SS | at least +4.1 ps | +12.4 ps [+10.9] | reset-eco-signoff-1 slack, goals | d981d68 |
| Setup slack, `func` TT and FF, `shift` SS | at least 0 | +87.5, +129.4, +74.8 ps [+87.0, +127.7, +74.9] | reset-eco-signoff-1 slack | d981d68 |
| ECO cells and nets | none moved, resized or removed | 8 cells added in place of fill, 0 removed, resized or moved, 17 nets routed again | reset-eco-signoff-1 frozen, goals | d981d68 |
| Throughput (virus run) | at least 0.5 meshlets per lane per cycle | 0.5000 | reset-eco-signoff-1 bench | d981d68 |
| Latency beyond 16 cycles plus culling time | at most 0 cycles | 0 | reset-eco-signoff-1 bench | d981d68 |
| Power virus: every queue read in every cycle | every cycle of the window | missed: each die's queue sends an entry in 50.0% of the window's 2,560 cycles, four on and four off (open, see Status) | `make reset-eco-queue-reads` (in `make handoff`) on release 1.6's netlist | 6f7fa0a |
| Line and branch coverage | 90% | 100% lines, 100% branches | reset-eco-signoff-1 coverage | d981d68 |
| Mutants caught | 26 of 30, 14 of 20 in control | 100%, 100% in control | reset-eco-signoff-1 mutants | d981d68 |
| Cells at synthesis | planned 85,000 | 93,426 in all, release 1.5's netlist, which the ECO starts from; release 1.6's RTL synthesizes to 92,519 | reset-eco-signoff-1 size (release 1.6's RTL) | d981d68 |
| Placed cells (with scan, tree and repair) | | 118,100 logic cells [118,092] and 396 spare cells, none in use | reset-eco-signoff-1 placement, own checks | d981d68 |
| Utilization | 62% at RTL freeze | 70.7% routed | reset-eco-signoff-1 | d981d68 |
| Wire length | | 981 mm | reset-eco-signoff-1 routing | d981d68 |
| Outline, pin sides, pins, layers, macro places, spare grid, clock tree | as release 1.5 | unchanged, and every cell of release 1.5 in its place | reset-eco-signoff-1 frozen, own checks | d981d68 |
| Clock skew in the core domain | at most 60 ps | 38.7 ps (sign-off), 39.6 ps at SS and 29.3 ps at FF (own check) | reset-eco-signoff-1 clocks, own checks | d981d68 |
| Port registers from the mean clock arrival | within 30 ps | 21.7 ps (sign-off), 21.8 ps (own check) | reset-eco-signoff-1 clocks, own checks | d981d68 |
| Clock pin slew at TT | at most 60 ps | 23.0 ps | reset-eco-signoff-1 clocks | d981d68 |
| Mean clock insertion delay | within 10 ps of release 1.5's | 369 ps at SS, 274 ps at TT, 220 ps at FF | reset-eco-signoff-1 clocks, own checks (`clk_core_mean`) | d981d68 |
| Slew, every net, SS | at most 320 ps | 280 ps at `load_slew81575/A` | reset-eco-signoff-1 electrical | d981d68 |
| SLVT share | at most 35% of cells | 27.3% (32,296 of 118,100 cells) [32,288 of 118,092] | reset-eco-signoff-1 own checks | d981d68 |
| Power, virus run at TT at 1.5 GHz (estimate) | | 229.7 mW, of which 115.4 mW in the SRAMs and 26.8 mW in the clock | reset-eco-signoff-1 power | d981d68 |
| Static IR drop at the virus power (estimate) | at most 2.4% (3% at 1.25 times) | 2.25% VDD (15.7 mV), 2.13% VSS (14.9 mV) | reset-eco-signoff-1 ir | d981d68 |
| Drop scaled to the SRAMs' 1.5 GHz power, times 1.0345, worse rail (estimate) | at most 2.36% | 2.33% VDD, 2.21% VSS | reset-eco-signoff-1 goals (`ir_drop_scaled_pct`), own checks (`make fast-drop`) | d981d68 |
| Virus power against the other sustained runs (estimate) | the virus draws the most current | 229.7 mW against 183.2 mW (random draws); the most in 16 of 16 tiles of 54 um and 59 of 63 of 27 um, the same tiles as on release 1.5 (see Status) | reset-eco-tiles-1 (`make reset-eco-tiles`) | 6f7fa0a |
| Global-route overflow before detailed routing | none, and at most release 1.4's | 7 gcells, one track each, release 1.5's global route, since the ECO routes only its own nets (open, see Status) | reset-eco-signoff-1 own checks | d981d68 |
| Router markers | none | 0 | reset-eco-signoff-1 own checks | d981d68 |
| DRC, LVS, routing, antennas | clean | clean (ASAP7 has no antenna rules) | reset-eco-signoff-1 | d981d68 |
| Equivalence, final netlist to RTL | proven | proven against release 1.6's patched RTL (`scan_en` held at 0, clock gate copies merged) | reset-eco-signoff-1 equiv, own checks | d981d68 |
| Scan shift through all 16 chains | every chain | 16 of 16, 17,878 flops (33 spares among them) | reset-eco-signoff-1 own checks | d981d68 |
| Spare cells | groups on a grid of about 36 um | 33 groups, 396 cells, release 1.5's, tied, `dont_touch`, flops at chain ends | reset-eco-signoff-1 own checks | d981d68 |

Sign-off's timing is flat timing of the whole block. The own checks hold the
figures that the specification sets and sign-off does not judge against a
limit (clock skew, SLVT share, scan chains, the scaled drop) at the
specification's limits.

## Status

Release 1.6 is the release and the hand-off. It is release 1.5's layout with
a metal and cell ECO that lowers every `die<d>_valid` in the cycle in which a
core reset takes effect, so that no die port transfers while the core logic
is in reset. Its sources are release 1.3's patched sources with the patches
in `eco/reset/` (`ID` still reads 0x4D430102). Its figures come from commit
d981d68 (run reset-eco-signoff-1) and were recorded in the sign-off figures of
the runs ([runs/signoff.csv](runs/signoff.csv)) at commit 6f7fa0a.

Closed:

- The release run of release 1.6, `signoff run signoff/mcs-reset-eco.toml
  --release` in the same checkout after its figures were recorded (commit
  6f7fa0a): SIGNOFF PASS, 30 checks, `record` within its bounds (run
  release-1.6). `make handoff` built its views there, and the views check
  kept every arc within 10 ps of flat timing at SS, TT and FF, with a
  shifted arc failing it.
- `make reset-eco-signoff` from a clean checkout of commit d981d68 built
  releases 1.3 and 1.5's sources and layout and release 1.6, and signed off
  release 1.6 (reset-eco-signoff-1): SIGNOFF PASS with every goal of
  `mcs-reset-eco` met. Release 1.5's final netlist and DEF, which the ECO
  starts from, equal their frozen digests, and every own check passed but
  the listed overflow.
- Releases 1.2 to 1.5 are frozen; `make gds`, `make eco-gds`, `make
  fast-gds` and `make fast-b-gds` rebuild them, and `make eco-handoff`,
  `make fast-handoff` and `make fast-b-handoff` build their views. Releases
  1.2 to 1.4 rebuilt on this machine equal their committed digests, and
  release 1.5's digests were written from its rebuild here.
- CI on a fresh clone of commit 34f70ee with an empty home: "ci: 37 passed,
  0 failed" in 38 minutes, with the tile comparison running beside it.

Open:

- The power-virus run does not read every queue in every cycle: each die's
  queue sends an entry in 50.0% of the power window's cycles, since two
  lanes give each die 0.5 entries a cycle. Power and IR drop are taken from
  that window. It stands in `signoff/pending`.
- One target of the project's own flow check stands in `signoff/pending`,
  because three different attempts have missed it: global routing ends with
  gcell edges one track over the adjusted capacity, 7 in releases 1.5 and
  1.6 (34 in release 1.4, 12 in releases 1.2 and 1.3), all with free tracks,
  and detailed routing ends without markers. Sign-off does not judge this
  figure. Because this target is missed, the block is not signed off in
  full, and each release is released and handed off from its best routed
  database ([congestion](runs/congestion.rst)).
- The testbench takes other random sequences in the project's simulator
  than in Verilator, which sign-off runs; the cause lies partly in the
  locked testbench, so it stands in `signoff/pending`
  ([simulators](runs/simulators.rst)).
- On release 1.6's layout, as on release 1.5's, the virus leads every 54 um
  tile, but in 4 of 63 tiles of 27 um another sustained run draws more (the
  random runs by up to 38% in three tiles of 0.1 to 0.2 mW over the
  descriptor buffer, the throughput run by 0.9% in one tile at the east
  edge), estimates from run reset-eco-tiles-1. The drop of those runs was
  not computed.

## Documents

- [Specification](doc/plan.rst): the culling arithmetic, unit timing,
  clocks, resets and floorplan.
- [Interface](doc/interface.rst): ports, beat formats, the die port entry
  and the register map.
- [Unit interfaces](doc/units.rst): the interfaces between units.
- [Integration notes](doc/integration.rst): clocks, power and the hand-off
  views for chip integration.
- [Design review](doc/design_review.rst): faults found in the plan and what
  covers each.
- [Releases](doc/releases.rst): each release's history and figures.
- [Runs](runs/README.rst): the table of runs and a record of each run that
  decided something.
- [Tools](tools/README.rst): the synthesis, place-and-route, simulation and
  equivalence tools, their versions and the step each runs.

## Building and testing

Required tools: the installed `signoff` command (the project's sign-off),
the tools named in [tools/](tools/README.rst) (synthesis, place and route,
simulation, equivalence), OpenROAD for pictures and the layout checks,
KLayout for the GDS merge, GNU make and Python 3.

The test command, which CI runs:

    make ci

It runs these steps and ends with a line that counts the steps that passed
and failed:

- sign-off's lock, design, bench, coverage and mutants checks on the sources,
  and lock, design and bench on the patched sources of release 1.3 (`make
  eco-bench`), with the patched testbench on the unpatched RTL, which must
  fail (`make test-eco-bench`), and the same for release 1.6's sources (`make
  reset-eco-bench`), whose testbench must fail on release 1.3's RTL (`make
  test-reset-eco-bench`),
- the four-state reset check and its bad input,
- the flow at full size from synthesis to the GDS (about 8 minutes on 8
  threads), with release 1.5's flow beside it on 7 threads,
- the base's final netlist and DEF against the digests of release 1.2, with
  a copy that has one changed DEF line and must fail (release 1.4 is left
  out of CI; `make signoff` builds it and compares it with its digests),
  and release 1.5's against its digests,
- the stamps check (a copy of the build folder at another path reruns
  nothing) and its bad input,
- the flow check of the routed design (unconstrained endpoints, constraints
  that match nothing, macros, supplies, unrouted nets, router markers, the
  global route's overflow, and slack at SS and FF), which fails on any miss
  that `signoff/pending` does not list, and its bad input, then the same
  check on release 1.5's layout, whose overflow may not exceed release 1.4's
  34 gcells,
- release 1.6's ECO on release 1.5's layout, its flow check, and its
  equivalence with its RTL, with a copy that has one die valid inverted and
  must fail,
- equivalence of the final netlist with the RTL and a changed netlist that
  must fail, and sign-off's early check of the placed design,
- the floorplan, scan-chain, routing-layer, spare-grid, SLVT, clock-skew and
  port-register checks, and their bad inputs,
- the scan-shift simulation through every chain and its bad inputs,
- the metal-only ECO of release 1.3 on this build's layout, compared with
  the digests of release 1.3 and with the base's DEF (only the touched nets
  may differ), and a copy with one wire of an untouched net moved that must
  fail,
- the bump feed points against the power grid, and the hand-off timing
  models against flat timing with a model that must fail.

A clean run on a fresh clone of commit 34f70ee with an empty home gave "ci:
37 passed, 0 failed" in 38 minutes.

Build targets (the flow's stages `synth`, `floorplan`, `tapcell`, `pdn`,
`scan`, `place`, `cts`, `route`, `eco`, `final` and `gds` each rerun only
when the content of their inputs changes):

| Target | Builds or checks |
|---|---|
| `make` or `make gds` | the release 1.2 base, from the sources to the GDS, in `build/mcs/` |
| `make fast-gds` | release 1.4, the flow with `GRADE=fast`, in `build/fast/` |
| `make fast-b-gds` | release 1.5, the flow with `GRADE=fast-b` after the grade's settings, in `build/fast-b/` |
| `make eco-gds` | release 1.3, the ECO on the base's final database, in `build/eco/` |
| `make reset-eco-gds` | release 1.6, the ECO on release 1.5's final database, in `build/reset-eco/` |
| `make signoff` | the 1.2 base, the 1.3 ECO and release 1.6 from the sources, each signed off in turn with its own checks, releases 1.4 and 1.5 against their digests, then `reset-eco-tiles` (up to about 36 GB a sign-off) |
| `make reset-eco-signoff`, `fast-b-signoff`, `fast-signoff`, `eco-signoff` | one layout's sign-off and its own checks |
| `make own-checks`, `reset-eco-checks`, `fast-b-checks`, `fast-checks`, `eco-checks` | the own checks of the base, releases 1.6 and 1.5, the grade and the 1.3 ECO |
| `make reset-eco-bench`, `test-reset-eco-bench` | sign-off's design and bench checks on release 1.6's sources, and its testbench on release 1.3's RTL, which must fail |
| `make fast-b-check-floorplan` | release 1.5's die, macro places and spare grid against release 1.4's |
| `make fast-b-diagnosis` | release 1.3's layout under the grade's power check, and its power and hold against release 1.4's |
| `make check-frozen`, `eco-check-frozen`, `fast-check-frozen`, `fast-b-check-frozen` | a build's final netlist and DEF against `frozen/digests.txt` (`make frozen-digests` writes them) |
| `make handoff` | the hand-off views of release 1.6 (`fast-b-handoff` for 1.5, `fast-handoff` for 1.4, `eco-handoff` for 1.3, `handoff-build` for a build folder's own layout) |
| `make fast-drop`, `fast-tiles`, `fast-b-tiles`, `reset-eco-tiles` | the grade's scaled drop, and the virus against the other sustained runs tile by tile on release 1.4, 1.5 or 1.6 |
| `make virus-activity`, `virus-queue-reads` | the virus run's activity on the final netlist, `build/mcs/virus/mcs_top.saif`, and the share of its window's cycles in which each die's queue sends an entry |
| `make picture`, `picture-routed`, `picture-congestion`, `picture-drop`, `reset-eco-picture`, `fast-b-picture`, `fast-picture`, `eco-picture` | layout pictures |
| `make eco-sources`, `eco-synth`, `eco-layout`, `eco-paths` | the ECO's patched sources, their synthesis, the ECO layout, and the slack of its new paths at SS and FF in both modes |
| `make run-script SCRIPT=scripts/path_classes.tcl` | the worst setup path of each class in a stage's database |
| `make bump-sources` | `signoff/bumps.toml` again, after a change of the power grid |

The [integration notes](doc/integration.rst) describe the hand-off views and
the virus activity.
