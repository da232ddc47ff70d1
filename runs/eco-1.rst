eco-1 to release-1.3: the metal-only ECO for STATUS[1] and the ID revision
==========================================================================

The ECO of release 1.3 (``make eco-layout``, script ``eco/status.tcl``) was
run on trial base layouts built with the spare cells of release 1.2: first
on build b12 (commit 2cb13a9), then on build b12c, which adds the port
buffering of commit 3b32025 and is the layout that a clean checkout of that
commit builds. The figures below are from b12c and its ECO (build eco12c),
commit 4c2d303. Sign-off first ran only its logic and frozen checks on it
(``--only lock,frozen,equiv,rtl,structure,crossings,goals``), and later
the whole sign-off (below).

What the ECO does
-----------------

The load enable (``perform``) and the decodes of the ``STATUS`` and ``ID``
words already exist in the base netlist. ``eco/find_nets.py`` finds them by
computing every net that depends only on the address holding register and
the handshake registers, over all 65,536 values of those 16 bits: 5 nets
carry the load enable high and 5 low, 2 carry the ``STATUS`` decode low,
1 the ``ID`` decode high and 2 low. The script takes the net whose driver
lies nearest the register bit. The decodes lie about 170 um from the
read-data register, so a spare buffer beside each decode's driver takes the
new branch.

.. table:: Spare cells used (``spares_used.csv``)

   ====================  ========  ===============  ================================
   Cell                  Function  Place (um)       Use
   ====================  ========  ===============  ================================
   ``spare_00_flop``     SDFH      (20.2, 24.4)     holding register of ``has_draw``
   ``spare_15_inv_2``    INV       (196.2, 54.4)    ``has_draw`` from the flag's QN
   ``spare_08_buf_1``    BUF       (111.2, 22.5)    repeater towards the holding flop
   ``spare_14_buf_1``    BUF       (198.9, 19.3)    ``STATUS`` decode tap
   ``spare_11_buf_1``    BUF       (155.4, 22.5)    ``ID`` decode tap
   ``spare_00_nor2_2``   NOR2      (20.7, 19.0)     load and ``STATUS`` word
   ``spare_00_nor2_1``   NOR2      (20.4, 19.0)     its inverse
   ``spare_00_inv_1``    INV       (19.5, 19.0)     bit 1's old D, inverted
   ``spare_00_oai22_1``  OAI22     (21.7, 19.0)     bit 1's new D
   ``spare_00_nand2_2``  NAND2     (20.0, 19.0)     load and ``ID`` word, inverted
   ``spare_00_inv_2``    INV       (19.5, 19.3)     bit 8's old D, inverted
   ``spare_00_nand2_1``  NAND2     (19.7, 19.0)     bit 8's new D
   ====================  ========  ===============  ================================

The holding flop is the ``clk_core`` spare flop nearest the read-data
register's flops (centre at about (33, 37) um). It keeps its clock and its
place at the end of chain 1; only its D moved from the tie to the repeater.
384 spare cells stay free for later fixes.

Routing
-------

24 nets were touched: 11 new nets, the tie nets of the used gates and the
holding flop, the two decode nets and the load enable nets that gained a
load, ``has_draw``'s QN net, the holding flop's QN net and the two old D
nets. Only these lost their wires. The first trial routed them with every
other wire free, and the router moved two nets that the ECO had not touched
(net13510 on M5 to M7 and net18904 on M2 and M3) to clear spacing. The
script now lends every other routed net's shapes to a special wire while the
touched nets are routed, and gives each its own wire back afterwards. The
DEFs of b12c and eco12c then differ in exactly the 24 touched nets; the
components, pins and special nets are identical, and detailed routing ended
with 0 markers.

.. table:: Wire segments and vias of the 24 nets (DEF routes)

   ======  ====  ===  ======  ====  ===
   Layer   Base  ECO  Via     Base  ECO
   ======  ====  ===  ======  ====  ===
   M2      157   164  VIA12   146   158
   M3      90    109  VIA23   109   126
   M4      21    43   VIA34   37    54
   M5      2     23   VIA45   4     28
   M6      0     33   VIA56   0     18
   M7      0     24   VIA67   0     48
   ======  ====  ===  ======  ====  ===

The ECO thus changes M2 to M7 and the vias between them; M1, M8, M9 and
every base layer are unchanged. Sign-off's frozen check against b12c's final
DEF passed all 7 kept kinds (ports, base layers, placement, pins, pin order,
outline, clock tree), with 0 cells added, removed, resized or moved and 24
nets rerouted.

Timing
------

By the flow's own extraction (``eco_paths.rpt``, the ECO stage's report):

.. table:: New paths

   ==============================================  ==========  ==========  =========
   Path                                            Setup, SS   Setup, FF   Hold, FF
   ==============================================  ==========  ==========  =========
   ``has_draw`` to the holding flop                +97.7 ps    +408.7 ps   +157.7 ps
   Holding flop to ``read_data[1]``                            +104.7 ps   +44.3 ps
   Address to ``read_data[1]`` (689 ps bound)      +1.6 ps     +291.7 ps
   Address to ``read_data[8]`` (689 ps bound)      +11.8 ps    +303.8 ps
   ``level_held[0]`` to ``read_data[8]``           +1.8 ps     +322.3 ps
   ==============================================  ==========  ==========  =========

.. table:: Slack of the whole block, flow's extraction

   ======  ===============  ===============  ===============  ===============
   Layout  Setup, SS        Setup, FF        Hold, SS         Hold, FF
   ======  ===============  ===============  ===============  ===============
   b12c    +1.2 ps          +142.8 ps        +21.3 ps         +7.3 ps
   eco12c  +1.1 ps          +139.3 ps        +21.3 ps         +7.3 ps
   ======  ===============  ===============  ===============  ===============

What failed on the way
----------------------

- A decode of the 14 address bits from the address register's outputs,
  all in spare gates (30 gates in five groups): -316.7 ps at SS. The
  address flops are SDFHx1 with six loads already, and the new branches
  took their slew to 440 ps. The existing decodes were used instead.
- Existing decode nets tapped directly: -68.4 ps. The ``ID`` decode's AND4x1
  drove a new 170 um branch with a slew of 332 ps, which slowed every base
  path through it, ``read_data[22]`` among them. Far taps now get a spare
  buffer beside the driver.
- OAI22 on bit 8's D path, in the group beyond the nearest: -27.5 ps on the
  base path from ``level_held[0]``. The gates on the existing D paths are
  now taken first, all from the group nearest the register.
- The own equivalence check of the ECO netlist against the patched RTL
  ended inconclusive (exit 2, "no relation between the registers was
  found"), first with the base's synthesis stages as hints (800 s), then
  with the patched RTL's (787 s, one point open: bit 1's D, since the hints
  name the register ``u_csr.has_draw_held`` and the netlist holds it in
  ``spare_00_flop``). Pointing that register's row of the hints at the spare
  flop gave a proof in 38 s (see the tools' notes on ECO equivalence).
  Sign-off's ``equiv`` had proved the same netlist equal to the synthesized
  patched RTL (34 of 55,563 points on 20,000 random cycles, as on the base).

Own checks
----------

On eco12c, the flow check (0 markers, every net routed, slack as above, the
base's overflow open), the spare check with the 12 cells in use left out of
the pool (``spare_chain_ends`` also follows the used flop to the end of its
chain), the SLVT share, the clock checks at SS and FF and the scan shift
through all 16 chains (17,878 flops) passed, and the equivalence check
after the change above.

Whole sign-off of the ECO layout
--------------------------------

Run eco-signoff-1: ``signoff run signoff/mcs-eco.toml -j 4`` in the clean
checkout of release 1.2 (build folder of signoff-11 and release-1.2, commit
c143357), on the ECO layout that ``make eco-gds`` built there, whose DEF is
eco12c's byte for byte. Every check passed but ``record``, which failed
because ``runs/signoff.csv`` holds no figures for the ECO's configuration
yet (a run with ``--record`` writes them), so the verdict was SIGNOFF FAIL.
The bench ran on the patched RTL, coverage 617 of 617 lines and 253 of 253
branches, mutants 30 of 30 and 20 of 20 in control; ``equiv``, ``rtl`` and
``gatesim`` on the ECO netlist passed; ``frozen`` kept all 7 kinds and the
goals held (0 cells added, removed, resized or moved, 24 nets rerouted).

.. table:: Sign-off of release 1.2 (signoff-11) and of the ECO (eco-signoff-1)

   ================================  ==================  ==================
   Figure                            1.2                 ECO
   ================================  ==================  ==================
   Setup, ``func``, SS / TT / FF     +7.9 / +98.8 /      +7.9 / +98.7 /
                                     +143.8 ps           +144.5 ps
   Setup, ``shift``, SS / TT / FF    +73.7 / +239.6 /    +16.2 / +200.8 /
                                     +327.5 ps           +298.5 ps
   Hold, SS / TT / FF                +21.1 / +12.3 /     +21.1 / +12.3 /
                                     +7.2 ps             +7.2 ps
   Slew, worst pin, SS               273 ps              293 ps
                                                         (``spare_08_buf_1/A``)
   Clock skew, ``clk_core``          43.2 ps             43.2 ps
   Virus power at TT                 224.2 mW            224.2 mW
   Static drop, VDD / VSS            2.10% / 2.12%       2.10% / 2.12%
   ================================  ==================  ==================

Setup in shift mode at SS fell to +16.2 ps, on the new address paths into
the read-data register, which keep their 689 ps bound in that mode too. The
worst slew is the input of the repeater on the long wire from the input
stage, 27 ps under the limit. Power and IR rest on the SRAMs' typical-only
views and are estimates.

The ECO's own checks (``make eco-checks``) then passed in the same
checkout: flow, spare, layout and clock checks, the scan shift through all
16 chains, the equivalence with the patched RTL (exit 0 in 39 s) and its
bad input (the unpatched RTL, exit 1).

Sign-off of both layouts from one clean checkout
------------------------------------------------

``make signoff SIGNOFF="signoff run --record"`` in a clean checkout of
commit a5ada44 (its own build folder, 118 minutes on this machine) built
the release 1.2 base from the sources, signed it off (run signoff-12), ran
the base's own checks, then built the patched sources, their synthesis and
the ECO layout, signed the ECO layout off (run eco-signoff-2) and ran
``make eco-checks``. Both sign-off runs ended in SIGNOFF PASS, in both modes
at every corner, with the virus run of each configuration's bench as the
workload: the base's bench on the base netlist, the patched bench on the
ECO netlist. ``--record`` wrote the ECO configuration's 21 figures to
``runs/signoff.csv`` (commit 79c7cff); the base's came out unchanged. The
base DEF is b12c's byte for byte and the ECO DEF eco12c's, so the figures
of the trial runs above hold for this layout.

- signoff-12 (``signoff/mcs.toml``): 28 checks passed; not applicable:
  frozen, antenna, rebuilt, levels, faults, record.
- eco-signoff-2 (``signoff/mcs-eco.toml``): 29 checks passed; not
  applicable: antenna, rebuilt, levels, faults, record. ``frozen`` kept
  ports, base layers, placement, pins, pin order, outline and clock tree
  (0 changes each), and the goals held: 0 cells added, removed, resized or
  moved and 24 nets rerouted. ``equiv`` proved 294 of 294 outputs and
  17,847 of 17,847 register next states equal to the synthesized patched
  RTL. Coverage of the patched bench 617 of 617 lines and 253 of 253
  branches, mutants 30 of 30 and 20 of 20 in control.
- The own checks after each passed, with the listed overflow open (12
  gcells, base and ECO alike). On the ECO: 126,458 nets routed and 0 router
  markers, the spare checks with the 12 cells in use skipped, SLVT 22.17%,
  skew 51.7 ps at SS and 29.0 ps at FF, port registers within 17.9 ps, the
  scan shift through all 16 chains (17,878 flops, the holding flop at the end
  of chain 1), the equivalence with the patched RTL (exit 0 in 36 s) and
  its bad input (the unpatched RTL, exit 1 at ``reg_rdata[8]``).

.. table:: Sign-off of release 1.2 (signoff-12) and release 1.3 (eco-signoff-2)

   ================================  ==================  ==================
   Figure                            1.2                 1.3
   ================================  ==================  ==================
   Setup, ``func``, SS / TT / FF     +7.9 / +98.8 /      +7.9 / +98.7 /
                                     +143.8 ps           +144.5 ps
   Setup, ``shift``, SS / TT / FF    +73.7 / +239.6 /    +16.2 / +200.8 /
                                     +327.5 ps           +298.5 ps
   Hold, both modes, SS / TT / FF    +21.1 / +12.3 /     +21.1 / +12.3 /
                                     +7.2 ps             +7.2 ps
   Slew, worst pin, SS               273 ps              293 ps
                                                         (``spare_08_buf_1/A``)
   Clock skew, ``clk_core``          43.2 ps             43.2 ps
   Port registers from the mean      15.8 ps             15.8 ps
   Virus power at TT                 224.19 mW           224.20 mW
   Static drop, VDD / VSS            2.10% / 2.12%       2.10% / 2.12%
   Wire length                       956,839 um          957,464 um
   Vias                              1,199,546           1,199,682
   Cells at synthesis (logic)        92,411              92,955
   Timed endpoints                   75,014              75,016
   ================================  ==================  ==================

The worst setup path in shift mode at SS moved onto the new address path
into ``read_data[1]``: request address bit 10 through the existing decode,
the old D logic, ``spare_00_inv_1`` and ``spare_00_oai22_1``, 632.8 ps
against the 689 ps bound less 40 ps of setup. In ``func`` the worst path
stays in the base (+7.9 ps). The worst slew is the input of the repeater on
the long wire from the input stage, 27 ps under the limit. Power and IR
rest on the SRAMs' typical-only views and are estimates.

New paths with sign-off's parasitics
------------------------------------

``make eco-paths`` (``eco/paths.tcl``) timed the new paths in the timing
tool that sign-off's timing runs, with eco-signoff-2's SPEF at SS and FF,
one session a corner and mode. It reads +16.2 ps on the worst of them, as
sign-off's shift report does. Hold from ``clk_reg`` to ``clk_core`` is a
false path of the constraints, so the two decode taps, which only
``clk_reg`` paths reach, have no hold path ("none").

.. table:: Worst setup and hold slack of the new paths, ``func`` (ps); ``shift`` gives the same figures but for the holding flop's setup, at its 10 ns clock

   ==================================  ===========  =======  =======  =======  =======
   Point                               Start clock  Setup    Hold     Setup    Hold
                                                    SS       SS       FF       FF
   ==================================  ===========  =======  =======  =======  =======
   ``spare_00_flop/D`` (holding)       clk_core     +112.2   +329.2   +414.4   +152.9
   ``spare_15_inv_2/Y``, ``spare_08``  clk_core     +112.2   +329.2   +414.4   +152.9
   ``spare_00_inv_1/Y``                clk_reg      +16.2    +179.0   +298.5   +84.5
   ``spare_00_oai22_1/Y``              clk_reg      +16.2    +101.9   +298.5   +43.4
   ``spare_14_buf_1/Y`` (``STATUS``)   clk_reg      +60.9    none     +338.9   none
   ``spare_00_nor2_2``, ``_nor2_1``    clk_reg      +60.9    +259.1   +338.9   +127.8
   ``spare_11_buf_1/Y`` (``ID``)       clk_reg      +103.0   none     +376.1   none
   ``spare_00_nand2_2/Y``              clk_reg      +103.0   +175.7   +376.1   +90.1
   ``spare_00_inv_2``, ``_nand2_1``    clk_reg      +19.1    +175.7   +305.8   +90.1
   ``read_data[1]`` D                  clk_reg      +16.2    +101.9   +298.5   +43.4
   ``read_data[8]`` D                  clk_reg      +19.1    +175.7   +305.8   +90.1
   ==================================  ===========  =======  =======  =======  =======

The start clock is that of the worst setup path; a hold path may start on
the other clock (the old D logic and the load enable are on ``clk_core``).
The layout tool's own timer, on the same parasitics, had read +10.1 ps on
``read_data[1]`` at SS: 6.1 ps more pessimistic on an OA332 stage behind
an 18-load buffer, so the table uses the sign-off tool's timer.

Layers changed
--------------

``make eco-layout-diff`` (``eco/layout_diff.py``) compared the two final
DEFs of that checkout: every section but the nets is identical
(components, pins, special nets, rows, tracks, blockages, regions, groups,
vias and the rest, 18 in all), 13 base nets changed and 11 nets are new,
exactly the 24 nets that the ECO stage listed as touched. Their shapes:

.. table:: Shapes of the 24 nets, base / ECO, and the shapes removed and added (``layout_diff.tsv``)

   =====  =========  =======  =========  =======  =====
   Layer  Segments   Patches  Vias       Removed  Added
   =====  =========  =======  =========  =======  =====
   M2     157 / 164  9 / 13              54       65
   M3     90 / 109   0 / 3               49       71
   M4     21 / 43    2 / 5               21       46
   M5     2 / 23     0 / 18              2        41
   M6     0 / 33     0 / 0               0        33
   M7     0 / 24     0 / 0               0        24
   V1                         146 / 158  26       38
   V2                         109 / 126  38       55
   V3                         37 / 54    30       47
   V4                         4 / 28     4        28
   V5                         0 / 18     0        18
   V6                         0 / 48     0        48
   =====  =========  =======  =========  =======  =====

The ECO changes M2 to M7 and the vias V1 to V6 between M1 and M7. M1, M8,
M9 and every base layer are unchanged, as sign-off's ``frozen`` check
found. The comparison's bad input (``make test-eco-layout-diff``, a copy of
the ECO DEF with one point of net ``_000001_`` moved by 36 nm) failed
naming that net. CI runs the ECO stage, the comparison and its bad input on
its own build.

Release run and hand-off
------------------------

In the same checkout, at commit 79c7cff (the recorded figures; the commits
between a5ada44 and it change no input of either layout, and ``make gds
eco-gds`` and ``make check-stamps`` then rebuilt nothing), ``signoff run
signoff/mcs-eco.toml --release -j 4`` (run release-1.3) ended in SIGNOFF
PASS: 30 checks passed, ``record`` among them with its 23 figures within
their bounds; not applicable: antenna, rebuilt, levels, faults.

``make handoff`` then built the views of release 1.3 from the ECO layout,
with the release run's reports and the patched bench's virus activity on
the ECO netlist (BENCH PASS, 125 of 125 clock gates open in every cycle of
the window, 100% of the cell pins given activity). The report copy found
that the run read this layout's DEF and GDS and, as the start of its frozen
check, the 1.2 base's DEF. The timing models agree with flat timing of the
ECO netlist within 10 ps on 28 arcs at each of SS, TT and FF, and the model
with one arc 40 ps late failed. The LEF abstract and both modes'
constraints are byte for byte those of the release 1.2 views.

Failed on the way to the release
--------------------------------

- The first try of the ECO's hand-off on eco-signoff-1's run refused its
  reports: that run had also read the 1.2 DEF, as its frozen start, which
  the report copy took for another layout. It now accepts that DEF when
  named as the base (``--base``) and still refuses any other.
- The first timing of the new paths used the layout tool's own timer on
  sign-off's parasitics and read 6.1 ps less than sign-off on the worst of
  them (above). The timing tool that sign-off runs can't open the layout
  tool's database (a newer schema), so ``eco/paths.tcl`` reads the DEF.
