Mullein-MCS releases
====================

Every release of Mullein-MCS is one flat layout of the block, signed off from
a clean checkout with the power-virus run as the workload for power and IR,
and handed off as the views that ``make`` builds from that layout. Release
1.6, an ECO on the layout of release 1.5 that lowers every die's valid in the
cycle in which a core reset takes effect, is the current release and the
hand-off. Releases 1.2 to 1.5 are frozen, so that every build of them is
compared with the SHA-256 digests of their final netlists and DEFs in
``frozen/digests.txt``.

.. list-table:: Releases
   :header-rows: 1
   :widths: 8 46 24 22

   * - Release
     - Change
     - Sign-off runs
     - Release run, commit
   * - 1.0
     - The first layout signed off (flow-10), at 1.45 GHz.
     - signoff-8
     - release-1.0, e075ca7
   * - 1.1
     - The layout of release 1.0, signed off again with a power virus that
       draws more than any other sustained run of the bench.
     - signoff-9
     - release-1.1, f5cf00d
   * - 1.2
     - The RTL of release 1.1 laid out again with 33 groups of spare cells,
       a change of every layer. Frozen.
     - signoff-11, signoff-12, signoff-14
     - release-1.2, b840922
   * - 1.3
     - ``STATUS[1]`` (``draw_ready``) and a revision field in ``ID``, made as a
       metal-only ECO on the release 1.2 database. Frozen.
     - eco-signoff-2, eco-signoff-3
     - release-1.3, 79c7cff
   * - 1.4
     - The function of release 1.3 laid out again so that it signs off with
       ``clk_core`` at 666.67 ps (1.5 GHz). Frozen.
     - grade-signoff-2, grade-signoff-3
     - release-1.4, cf829c6
   * - 1.5
     - Power and hold margin recovered on the 1.5 GHz part: release 1.4's
       function and constraints laid out again from a netlist synthesized
       for 689.65 ps, with release 1.4's outline, pins, macro places and
       spare grid. Frozen.
     - fast-b-signoff-1
     - release-1.5, f7ed638
   * - 1.6
     - Every ``die<d>_valid`` low from the cycle in which a core reset takes
       effect, as an ECO on the release 1.5 database that adds eight cells
       in place of fill.
     - reset-eco-signoff-1
     - release-1.6, 6f7fa0a

Release 1.6, die valid in the first cycle of a core reset
---------------------------------------------------------

In releases 1.2 to 1.5, ``die<d>_valid`` came from the die queue's port
register, which the synchronous reset clears one edge after the synchronized
core reset falls. An entry that waited at a ready die therefore transferred
at the third core edge after ``rst_core_n`` fell, while ``desc_ready`` was
already low. Release 1.6 gates each die's valid with the synchronized core
reset (``eco/reset/rtl.patch``), and the testbench's ``resets`` run checks
every port from the third core edge after the pin falls until the reset ends
while the dies stream (``eco/reset/bench.patch``). The registers, ``ID``
included, are release 1.3's.

The layout is an ECO on release 1.5's final database (``make
reset-eco-gds``, run record ``reset-eco-1``). A NOR gate before each die's
valid port buffer takes the valid register's inverted output and the
asserted level of the synchronized core reset, which a buffer beside the
reset register and one repeater for each 120 um carry to the gates within
the 340 ps output budget. The eight new cells take the place of fill cells,
so no other cell moves, and only the 17 nets whose pins changed are routed
again.

.. table:: Release 1.6 against release 1.5 (runs reset-eco-signoff-1 and fast-b-signoff-1)

   ========================================  ===========  ===========  =============
   Figure                                    Release 1.6  Release 1.5  Goal
   ========================================  ===========  ===========  =============
   Logic power, virus at TT, 1.5 GHz (mW)    114.3        114.3        at most 115.0
   Hold, every corner and mode (ps)          +9.8         +9.8         at least +6.0
   Setup, ``func``, SS (ps)                  +12.4        +10.9        at least +4.1
   Setup into ``die<d>_valid``, SS (ps)      +54 to +97   +77 to +105
   Scaled drop, worse rail                   2.33%        2.33%        at most 2.36%
   Cells added, removed, resized, moved      8, 0, 0, 0                at most 8, 0
   Nets routed again                         17                        at most 17
   ========================================  ===========  ===========  =============

The setup figures into the die ports come from the flow's timing on the
extracted wires of each final database, the others from sign-off.

Release 1.5, power and hold margin recovered
--------------------------------------------

Release 1.5 keeps release 1.4's part, function, sources, constraints and
design description, and its outline, pins, pin order, macro places and
spare grid. Its synthesis reads the 1.45 GHz part's functional constraints,
which gives release 1.3's netlist byte for byte, and the layout follows the
grade's settings with the hold repair aimed 8 ps past zero (``make
fast-b-gds``, run records ``fast-b-diagnosis`` and ``fast-b-1``).

.. table:: Release 1.5 against release 1.4 (runs fast-b-signoff-1 and grade-signoff-2)

   ========================================  ===========  ===========  =============
   Figure                                    Release 1.5  Release 1.4  Goal
   ========================================  ===========  ===========  =============
   Logic power, virus at TT, 1.5 GHz (mW)    114.3        121.7        at most 115.0
   Hold, every corner and mode (ps)          +9.8         +1.6         at least +6.0
   Setup, ``func``, SS (ps)                  +10.9        +4.1         at least +4.1
   Scaled drop, worse rail                   2.33%        2.36%        at most 2.36%
   Global-route overflow (gcells)            7            34           at most 34
   Mean insertion at SS and FF (ps)          369, 220     394, 240     stated change
   Wire length (mm)                          981          1,083
   ========================================  ===========  ===========  =============

Power figures are estimates, since the SRAMs have typical views only. The
routed layout of release 1.5 is drawn in ``doc/images/routed-1.5.png`` (``make
fast-b-picture``).

Release 1.4, the 1.5 GHz grade
------------------------------

Release 1.4 is the function of release 1.3 laid out again so that it signs
off with ``clk_core`` at 666.67 ps (1.5 GHz) in ``func`` at SS, with the same
OCV, uncertainty and port budgets. Port budgets are absolute and hold does
not depend on the period, so the layout also meets 689.65 ps, and release 1.4
covers both the 1.45 GHz and the 1.5 GHz parts. The sources are the patched
copies of release 1.3 (``ID`` reads 0x4D430102), and the grade is reached by
synthesis and layout alone. ``make GRADE=fast`` runs the flow with the
grade's own constraints (``constraints/fast/``), settings (``flow/fast/``,
read after the base's), build folder (``build/fast/``) and sign-off
configuration (``signoff/mcs-fast.toml``). Its design description
(``build/fast/design.json``, written by ``scripts/grade_design.py``) gives
``clk_core`` 666.67 ps (see the specification's 1.5 GHz grade section).

``make fast-signoff`` with ``--record`` from a clean checkout of commit
c033987 built the grade and signed it off (run grade-signoff-2). It gave
SIGNOFF PASS on 28 checks, in both modes at every corner, with the virus run
at 666.67 ps for power and IR, and every own check of the grade passed but
the listed overflow. The release run (``signoff run signoff/mcs-fast.toml
--release``, run release-1.4) ended in SIGNOFF PASS (29 checks, ``record``
within its bounds) in that checkout at commit cf829c6, which adds the
recorded figures and changes no layout input. ``make fast-handoff``, which
``make handoff`` runs, built the views of release 1.4 there, and their
timing models agree with flat timing of the grade's netlist within 10 ps at
every corner. CI on commit cf829c6 took 38 minutes, beside the release
sign-off and the grade's power runs.

The closure is described in the run record grade-1. Drawing the held limits
of the rebase unit to the product registers that launch their stage, and
placing the rest again around them, took placed setup from -60.9 to
+2.8 ps. An SLVT swap on the closest routed paths gave the last
picoseconds.

One ``make signoff`` with ``--record`` from a clean checkout of commit
ffd4bd4 then built and signed off all three layouts in one run (runs
signoff-14, eco-signoff-3 and grade-signoff-3). It gave SIGNOFF PASS on the
1.2 base (28 checks), the 1.3 ECO (29) and the grade (28). The base's and
the ECO's final netlists and DEFs equalled their frozen digests, and every
own check of each layout passed but the listed overflow. The grade's final
DEF and netlist equal those of grade-signoff-2, and the recorded figures of
the three configurations came out unchanged. Commit cd0ff12 then committed
the digests of release 1.4's final netlist and DEF, and CI and ``make
fast-checks`` compare every build of the grade with them.

The figures below are those of release 1.4, from run grade-signoff-2 and
its own checks in the same checkout, and from release-1.4 (same layout).
Run grade-signoff-3 gave the same layout and figures. Where release 1.3 (run
eco-signoff-2, commit a5ada44) differs, its figure follows in brackets.
Cell counts keep the 396 spare cells apart. Power and IR figures rest on the
SRAMs' typical-only views and are estimates.

.. list-table:: Release 1.4 against release 1.3
   :header-rows: 1
   :widths: 22 20 40 18

   * - Target
     - Specification
     - Measured, release 1.4 [1.3]
     - Run
   * - Core clock
     - 689.65 ps, and 666.67 ps for the grade
     - 666.67 ps in ``func`` (design description and constraints) [689.65]
     - grade-signoff-2 sdc
   * - Throughput (power-virus run)
     - at least 0.5 meshlets per lane per cycle
     - 0.5000
     - grade-signoff-2 bench
   * - Latency beyond 16 cycles plus culling time
     - at most 0 cycles
     - 0
     - grade-signoff-2 bench
   * - Line and branch coverage
     - 90%
     - 100% lines, 100% branches
     - grade-signoff-2 coverage
   * - Mutants caught
     - 26 of 30, 14 of 20 in control
     - 100%, 100% in control
     - grade-signoff-2 mutants
   * - Cells at synthesis
     - planned 85,000
     - 92,955 logic cells, 93,479 in all [93,426]
     - grade-signoff-2 size
   * - Placed cells (with scan, tree, repair)
     -
     - 117,553 logic cells [117,692] and 396 spare cells, none in use [12]
     - grade-signoff-2 placement, own checks
   * - Utilization
     - 62% at RTL freeze
     - 62.2% at the floorplan, 70.9% routed [70.8%]
     - grade-signoff-2
   * - Outline, pin sides, layers, bumps
     - 432 x 108 um, M1 to M7
     - as release 1.2
     - grade-signoff-2 goals and routing, own checks
   * - Setup slack, ``func``, SS
     - at least 0
     - +4.1 ps [+7.9]
     - grade-signoff-2 slack
   * - Setup slack, ``func``, TT and FF
     - at least 0
     - +87.0 ps, +126.9 ps [+98.7, +144.5]
     - grade-signoff-2 slack
   * - Setup slack, ``shift``, SS
     - at least 0
     - +69.3 ps [+16.2]
     - grade-signoff-2 slack
   * - Hold slack, every mode and corner
     - at least 0
     - +1.6 ps (FF) [+7.2]
     - grade-signoff-2 slack
   * - Clock skew in the core domain
     - at most 60 ps
     - 47.8 ps SS, 34.0 ps FF (own check) [51.7, 29.0], 41.8 ps (sign-off) [43.2]
     - grade-signoff-2 own checks, grade-signoff-2
   * - Port registers from the mean arrival
     - within 30 ps
     - 22.1 ps (own check) [17.9], 19.6 ps (sign-off) [15.8]
     - grade-signoff-2 own checks, grade-signoff-2
   * - Clock pin slew at TT
     - at most 60 ps
     - 32.0 ps [23.2]
     - grade-signoff-2 clocks
   * - Mean clock insertion delay
     -
     - 394 ps at SS, 296 ps at TT, 240 ps at FF [401, 295, 236]
     - grade-signoff-2 clocks
   * - Slew, every net, SS
     - at most 320 ps
     - 277 ps at ``rebuffer28063/A`` [293]
     - grade-signoff-2 electrical
   * - SLVT share
     - at most 35% of cells
     - 27.5% (32,308 of 117,553 cells) [22.2%]
     - grade-signoff-2 own checks
   * - Power, virus run at TT at 1.5 GHz (estimate)
     -
     - 237.4 mW, 115.7 mW in SRAMs, 26.7 mW in the clock [224.2, 113.0, 25.6 at 1.45 GHz]
     - grade-signoff-2 power
   * - Static IR drop at the virus power
     - at most 2.4% (3% at 1.25 times)
     - 2.11% VDD (14.7 mV), 2.28% VSS (16.0 mV) [2.10%, 2.12%]
     - grade-signoff-2 ir
   * - Drop scaled to the SRAMs' 1.5 GHz power (times 1.0345)
     - at most 2.4%
     - 2.18% VDD, 2.36% VSS (2.73% and 2.95% at 1.25 times)
     - grade-signoff-2 goals (``ir_drop_scaled_pct``), ``make fast-drop``
   * - Global-route overflow before detailed routing
     - none
     - 34 gcells, one track each [12] (open, see Global-route overflow)
     - grade-signoff-2 own checks
   * - DRC, LVS, routing, antennas
     - clean
     - clean (ASAP7 has no antenna rules)
     - grade-signoff-2
   * - Router markers
     - none
     - 0
     - grade-signoff-2 own checks
   * - Equivalence, final netlist to RTL
     - proven
     - proven against the patched RTL (``scan_en`` held at 0, clock gate copies merged)
     - grade-signoff-2 own checks, grade-signoff-2 equiv
   * - Scan shift through all 16 chains
     - every chain
     - 16 of 16, 17,879 flops (33 spares among them)
     - grade-signoff-2 own checks
   * - Spare cells
     - groups on a grid of about 36 um
     - 33 groups, 396 cells, each near its point, tied, ``dont_touch``, flops at chain ends
     - grade-signoff-2 own checks

.. figure:: images/drop-vss.png
   :width: 100%
   :alt: Static drop of VSS under the virus run of release 1.4

   Static drop of VSS under the virus run of release 1.4 at 1.5 GHz, from
   sign-off's drop analysis of run grade-signoff-2 (``make GRADE=fast
   picture-drop SIGNOFF_RUN=build/signoff/mcs-fast``), green for none to red
   at the limit of 2.4%.

The drop of VDD is drawn in ``doc/images/drop-vdd.png``. The worst VSS point
is a clock buffer over the die 3 banks at (405.3, 10.0) um, as in release
1.3.

Release 1.3, the metal-only ECO
-------------------------------

Release 1.3 adds ``STATUS[1]`` (``draw_ready``) and a revision field in
``ID`` (0x4D430102, see the register map and the releases section of the
interface specification) as a metal-only ECO on the release 1.2 database.
The patches to copies of the RTL, the model and the testbench are in
``eco/``, and ``make eco-layout`` applies the change with 12 spare cells
already placed, routing only the 24 nets that it touched. It stays signed
off and buildable (``make eco-gds``, ``make eco-handoff``).

``make signoff`` with ``--record`` from a clean checkout of commit a5ada44
built the release 1.2 base from the sources and signed it off (run
signoff-12), then built the ECO layout and signed it off (run eco-signoff-2),
in 118 minutes for both. Both gave SIGNOFF PASS, in both modes (``func`` and
``shift``) at every corner, with the virus run on each netlist as the workload
for power and IR, and every own check passed on both layouts but the listed
overflow. The ECO's sign-off compares it with the release 1.2 layout
(``frozen``): 0 cells added, removed, resized or moved, and only metal and
vias changed (M2 to M7 and V1 to V6, see the run record eco-1). Its figures
were committed as 79c7cff, and the release run of the ECO's configuration
(``signoff run signoff/mcs-eco.toml --release``, run release-1.3) ended in
SIGNOFF PASS in that checkout at commit 79c7cff (30 checks passed, ``record``
within its bounds). ``make eco-handoff`` builds the views of release 1.3, and
at that commit their timing models agreed with flat timing of the ECO netlist
within 10 ps at every corner.

The figures below come from runs eco-signoff-2 and release-1.3, built from
commit a5ada44. Later commits change a script that both layouts use only where
its defaults keep both layouts, which CI shows by comparing each rebuilt final
netlist and DEF with the frozen digests. Where release 1.2 (run signoff-12,
same checkout) differs, its figure follows in brackets. Cell counts keep the
396 spare cells apart. Power and IR figures rest on the SRAMs' typical-only
views and are estimates.

.. list-table:: Release 1.3 against release 1.2
   :header-rows: 1
   :widths: 22 20 40 18

   * - Target
     - Specification
     - Measured, release 1.3 [1.2]
     - Run
   * - Throughput (power-virus run)
     - at least 0.5 meshlets per lane per cycle
     - 0.5000
     - eco-signoff-2 bench
   * - Latency beyond 16 cycles plus culling time
     - at most 0 cycles
     - 0
     - eco-signoff-2 bench
   * - Draw header before every group
     - ``LANES`` / 2 meshlets per cycle
     - 1.0
     - eco-signoff-2 bench
   * - Line and branch coverage
     - 90%
     - 100% lines (617 of 617 [616 of 616]), 100% branches (253 of 253)
     - eco-signoff-2 coverage
   * - Mutants caught
     - 26 of 30, 14 of 20 in control
     - 100% (30 of 30), 100% in control (20 of 20)
     - eco-signoff-2 mutants
   * - Cells at synthesis
     - planned 85,000
     - 92,955 [92,411] (two lanes)
     - eco-signoff-2 size
   * - Placed cells (with scan, tree, repair)
     -
     - 117,692 logic cells and 396 spare cells, 12 of them in use [none]
     - eco-signoff-2 placement
   * - Utilization
     - 62% at RTL freeze
     - 61.9% at freeze, 70.8% routed
     - flow-2, eco-signoff-2
   * - Outline
     - 4:1, at most 46,656 um2
     - 432 x 108 um, 46,656 um2
     - eco-signoff-2 goals
   * - ECO against release 1.2
     - metal and vias only
     - 0 cells added, removed, resized or moved, 24 nets rerouted, and only M2
       to M7 and V1 to V6 changed
     - eco-signoff-2 frozen and goals, own checks
   * - Setup slack, ``func``, SS
     - at least 0
     - +7.9 ps
     - eco-signoff-2 slack
   * - Setup slack, ``func``, TT and FF
     - at least 0
     - +98.7 ps, +144.5 ps [+98.8, +143.8]
     - eco-signoff-2 slack
   * - Setup slack, ``shift``, SS
     - at least 0
     - +16.2 ps, on the new address path [+73.7]
     - eco-signoff-2 slack
   * - Hold slack, every mode and corner
     - at least 0
     - +7.2 ps (FF)
     - eco-signoff-2 slack
   * - Clock skew in the core domain
     - at most 60 ps
     - 51.7 ps SS, 29.0 ps FF over flops and SRAM pins (own check), 43.2 ps (sign-off)
     - eco-signoff-2 own checks, eco-signoff-2
   * - Port registers from the mean arrival
     - within 30 ps
     - 17.9 ps (own check), 15.8 ps (sign-off)
     - eco-signoff-2 own checks, eco-signoff-2
   * - Clock pin slew at TT
     - at most 60 ps
     - 23.2 ps
     - eco-signoff-2 clocks
   * - Mean clock insertion delay at SS
     -
     - 401 ps (295 ps at TT, 236 ps at FF)
     - eco-signoff-2 clocks
   * - Slew, every net, SS
     - at most 320 ps
     - 293 ps at ``spare_08_buf_1/A`` [273]
     - eco-signoff-2 electrical
   * - SLVT share
     - at most 35% of cells
     - 22.2% (26,089 of 117,692 logic cells)
     - eco-signoff-2 own checks
   * - Power, virus run at TT (estimate)
     -
     - 224.2 mW, 113.0 mW in SRAMs, 25.6 mW in the clock
     - eco-signoff-2 power
   * - Static IR drop at the virus power
     - at most 2.4% (3% at 1.25 times)
     - 2.10% VDD (14.7 mV), 2.12% VSS (14.8 mV), and 2.63% and 2.65% at 1.25
       times (scaled, as static drop is linear in the current)
     - eco-signoff-2 ir
   * - Global-route overflow before detailed routing
     - none
     - 12 gcells, one track each (open, see Global-route overflow)
     - signoff-12 own checks
   * - DRC, LVS, routing, antennas
     - clean
     - clean (ASAP7 has no antenna rules)
     - eco-signoff-2
   * - Router markers
     - none
     - 0
     - eco-signoff-2 own checks
   * - Equivalence, final netlist to RTL
     - proven
     - proven against the patched RTL (``scan_en`` held at 0, clock gate copies merged, the holding register named at its spare flop)
     - eco-signoff-2 own checks, eco-signoff-2 equiv
   * - Scan shift through all 16 chains
     - every chain
     - 16 of 16, 17,878 flops (33 spares among them, the used one at the end of chain 1)
     - eco-signoff-2 own checks
   * - Spare cells
     - groups on a grid of about 36 um
     - 33 groups, 396 cells, each near its point, tied, ``dont_touch``, flops at chain ends, 384 free after the ECO
     - eco-signoff-2 own checks

In releases 1.2 and 1.3 the worst VDD point is a clock buffer of region 0 at
(63.3, 16.7) um, and the worst VSS point a clock buffer over the die 3 banks
at (405.3, 10.0) um. The drop maps of release 1.3 are kept in
``doc/images/drop-vss-1.3.png`` and ``drop-vdd-1.3.png``, and its routed
layout, with the ECO's rewired nets, in ``doc/images/routed-1.3.png`` and
``eco-zoom.png``.

Release 1.2, the base with spare cells
--------------------------------------

Release 1.2 is the layout of release 1.1 rebuilt with 33 groups of spare
cells (396 cells), so that a later logic fix can be made in metal and vias
alone (see the specification's spare cell section). Its RTL is that of
release 1.1, but the layout differs from 1.1 in every layer. It was signed
off in runs signoff-11 and release-1.2, and again in signoff-12, whose
figures equal those of signoff-11. The first whole sign-off of the spare
base (signoff-10) failed on one item, a port left on logic by setup repair,
and the timing ECO now buffers such ports (see the run record spare-base,
which also compares 1.1 and 1.2). The scripts, checks and RTL of release
1.2 are frozen, and ``make`` rebuilds its database from them exactly: the
base DEF of signoff-12 equals that of signoff-11 byte for byte. The clock
nets of release 1.2 are drawn in ``doc/images/clock.png``.

Releases 1.0 and 1.1
--------------------

Release 1.0 is the layout of run flow-10, built from a clean checkout of
commit e075ca7 by ``make signoff`` (run signoff-8) and released by run
release-1.0. It met setup at SS by 4.3 ps and hold by 7.2 ps, with 193.3 mW
of virus power (estimate). Release 1.1 keeps that layout byte for byte and
replaces the power virus with one that draws more than every other
sustained run of the bench (see the run record virus-power). Run signoff-9
failed only on ``record``, because the power rose to 222.8 mW, and run
release-1.1 signed it off after the figures were recorded, with an IR drop
of 2.21% on VDD and 2.08% on VSS (estimates).

Global-route overflow
---------------------

One target of the project's own flow check stands in ``signoff/pending``,
because three different attempts have missed it. Global routing ends with
gcell edges one track over its adjusted capacity, all with free tracks, at
the descriptor buffer's pin edges and under its lower west corner. There
are 11 such edges in releases 1.0 and 1.1, 12 in release 1.2, whose routing
release 1.3 keeps but for 24 nets, and 34 in release 1.4. The buffer blocks
M1 to M4 and signals stay on M1 to M7, so M6 alone carries wires east-west
across it, and about 530 of them cross each pin edge. Detailed routing ends
without markers, and sign-off does not judge this figure. The attempts, a
later grid trial and the measurements are in the run record congestion.

The grade's first run, with the base's placement of the held limits, had 22
such edges, and the grade's closure began detailed routing with 34 (see the
run record grade-1). Counted afterwards, the grade's layout takes 16 to 27
more nets across the buffer on M6 than the base's, and 27 of its 34 gcells
lie at the east pin edge. Two changes to its global routing alone were then
tried on its clock tree database and not kept: an incremental route opened
before the repair (run grade-ovf-1, 34 edges) and a whole global route after
it (run grade-ovf-2, 30 edges, with setup at SS 89 ps worse). Its placement
and floorplan were not tried. The global route's overflow of release 1.2 is
drawn in ``doc/images/congestion.png``.

RTL since its freeze
--------------------

The RTL was frozen at commit 308ecc6 (see the specification's floorplan
section). Two units changed since, each for a failing timing report. The
rebase unit writes planes 4 to 7 into its plane sets from a register of
their own, and the input stage loads its skid entries under register
selects. The block is one flat level, so sign-off's timing is its flat
timing. The lane count was set to 2 by trial synthesis (see the run record
trial-synthesis), and at four lanes the block was 122,262 cells.

Power virus against the other runs
----------------------------------

Every power and IR figure in this document rests on the SRAMs'
typical-only views and is an estimate. On the layout of release 1.1 the
virus run drew the most power of the bench's sustained runs, 44.7 mW above
the next (random one-group draws), and the most logic power in every 54 um
square of the layout and in 61 of its 63 squares of 27 um (see the run
record virus-power). In the other two, which lie almost wholly under macros
and hold the least logic of the block, the fill run (a die 3 queue bank,
written twice as often because every meshlet survives) and the credits run
(the input stage under the descriptor buffer, 1 uW more) led. Their drops,
from sign-off's IR check at their own power, were 1.86% and 1.64% on VDD and
1.89% and 1.83% on VSS, so the block's drop figure is the virus's. That
comparison was not repeated on releases 1.2 and 1.3, whose logic and virus
power (224.2 against 222.8 mW) changed little.

On the layout of release 1.4 at 1.5 GHz (``make fast-tiles``, run
grade-tiles-1) the virus drew 237.4 mW against 187.6 mW for the next run
(random draws) and led in every square of 54 um and of 27 um. Run
grade-tiles-2 repeated this inside the ``make signoff`` of commit ffd4bd4
with the same figures.

At two lanes each queue gets 0.5 entries a cycle in the virus run and is
read in half the cycles of its power window, so the requirement that every
queue is read in every cycle is not met (see the README's status). The run
asserts that a queue is read in every cycle in which it holds a released
entry, and sign-off charges each SRAM its full-rate power either way.
