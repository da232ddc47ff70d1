grade-1: the 1.5 GHz grade's closure
====================================

The grade lays out the patched sources of release 1.3 with ``clk_core`` at
666.67 ps (``make fast-gds``, build folder ``build/fast``). The first run,
grade-0, used the base's settings with the grade's constraints. Synthesis
gave 93,497 cells (92,955 for release 1.3) and the layout missed by 81 ps
after the routed repair, 58 ps further than the 23 ps that the shorter
period alone takes. Each stage below reports setup in ``func`` at SS on the
layout tool's own view, with a 50 ps tree allowance before the clock tree.

.. table:: grade-0 against the release 1.2 base's flow, setup WNS at SS (ps)

   ==============  ============  ========  ============  ========  ========  ========
   Run             Placed        Tree      Global route  Repaired  Routed    ECO
   ==============  ============  ========  ============  ========  ========  ========
   base (689.65)   -9.3          -5.5      -55.7         -10.8     -3.9      +1.2
   grade-0         -60.9         -79.6     -130.3        -125.7    -89.7     -80.9
   grade-1         +2.8          -32.2     -133.2        -23.3     -21.2     +0.7
   ==============  ============  ========  ============  ========  ========  ========

Worst paths by class
--------------------

``scripts/path_classes.tcl`` sorts the worst path of every end within 30 ps
by class (``make run-script SCRIPT=scripts/path_classes.tcl``). At
grade-0's placement the rebase unit's limit stage led with -60.9 ps on 207
ends, then the lanes (-35.1 ps), the die inputs (-23.0 ps) and the
register-side counters (-16.6 ps). The retire loop (+7.2 ps), the
descriptor inputs (+26.0 ps) and the die outputs (over +30 ps) met::

    u_rebase.product[156]   x 302 um
    ... 12 cells of the limit logic, x 301 to 288 um
    _174700_/Y (AO21x2)      439.3 ps   x 288 um
    rebuffer17965 ... 17963  536.9 ps   five inverters along y 54 um, to x 150 um
    remap64856/Y (NAND2x2)   607.5 ps   x 118 um
    u_rebase.limited_first[46]/D  632.6 ps   x 73 um, slack -60.9 ps

The held limits had gathered at x 58 to 218 um (median 120 um) under their
loads, the plane sets and both lanes, while the product registers that
start the stage stood at x 246 to 335 um (median 296 um). The draw of the
base moves each held register with at most four cells of its cone to the
mean of the cone's drivers, but the multiplexer selects of the stage have
many loads, count as drivers, and stayed west, so the moves averaged 29 um.
The routed stage also crossed clock regions: at grade-0's global route the
worst path launched at 475 ps and was captured at 359 ps, 116 ps apart with
the derates. The repair then judged the miss out of reach (over a tenth of
the period) and took fewer steps, and every other class stayed where
placement left it.

What was tried
--------------

Each trial placed grade-0's scan database again with one change.

.. table:: Placement trials at 666.67 ps (placed setup with the tree allowance)

   =====  ===============================================================  ==========  ===========  =======
   Run    Change                                                           WNS (ps)    TNS (ps)     SLVT
   =====  ===============================================================  ==========  ===========  =======
   p0     none (grade-0)                                                   -60.9       -9,440       28.0%
   p1     repair effort high                                               -64.3       -10,316      28.5%
   p2     repair's price of area for speed at 10 (default 1.2)             -72.5       -10,968      28.4%
   p3     held limits to the median of their launching registers           -150.4      -30,480      25.9%
   p4     timing weight of late nets at 15 (default 5)                     -51.5       -6,168       23.1%
   p5     as p4, with 25% of the ends weighting nets (default 10%)         -64.5       -8,921       27.0%
   p6     as p3, then the rest placed again around the fixed held limits   +2.8        0            29.2%
   =====  ===============================================================  ==========  ===========  =======

p1, p2, p4 and p5 lie within the 20 ps that placements spread, and none
touched the cause. p3 moved the held registers by 182 um on average, but
the stage's shared selects stayed west, so its paths crossed the block
twice (x 242 to 76 um and back to 267 um). p6 fixes the held limits and
their cones at the product registers' median and places the rest again from
where it stands, so the limit logic gathers between the two. Every class met
at placement: the rebase unit +4.5 ps (now the origin into the products),
the die inputs +2.8 ps, the lanes +6.0 ps, the retire loop +12.9 ps. p6
became the grade's setting (``HELD_DRAW_TO = launch``, ``HELD_PLACE_AGAIN =
1``), built through routing.

After the tree the die inputs led (``die0_ready`` into
``port_payload``, -29.5 ps at the tree), and the routed design ended at
-21.2 ps. The routed repair closed it to -2.0 ps with the base's margin for
SLVT registers (10 ps). Two repairs of that routed database were compared:

.. table:: Routed repair of the p6 database (flow view, ps)

   =====================================================  ==========  ========  ============
   Change                                                 WNS         TNS       SLVT twins
   =====================================================  ==========  ========  ============
   base settings                                          -2.0        -6.0      111
   five repair rounds (three)                             -2.0        -6.0      111
   SLVT twin for registers within 20 ps (10)              +0.7        0         255
   =====================================================  ==========  ========  ============

The 20 ps margin went into the grade's settings. Sign-off's slack check on
the p6 database (``--only slack``) gave +1.4 ps setup and +1.6 ps hold.

grade-1
-------

``make fast-gds`` with the committed settings (commit 9f4c3e5) rebuilt p6's
placement byte for byte, at seven threads where p6 had placed with five, and
ended at +0.7 ps (hold +5.8 ps at SS and +5.1 ps at FF, 71% utilization).
The flow check on the final layout, which reads the constraints again once
the wires are extracted so that the port budgets count from the routed
tree's mean arrival as sign-off does, gave::

    PASS setup_slow: worst setup slack 0.3 ps, total 0.0 ps at the slow corner
    PASS hold_fast: worst hold slack 5.1 ps, total 0.0 ps at the fast corner
    OPEN route_overflow: 34 gcells over the adjusted capacity when detailed routing began

Read before that change, the flow check gave -6.5 ps on the die inputs,
because the mean clock arrival was taken before any wire was extracted.

.. table:: Worst path by class on grade-1's final layout (flow view, ps)

   ===================  ========  ===================================================================
   Class                Slack     Path
   ===================  ========  ===================================================================
   rebase unit          +0.3      ``digits_first[145]`` to ``low[310]``
   die inputs           +0.7      ``die0_ready`` to ``g_die[0].u_die_queue.port_payload[31]``
   lanes                +1.1      ``normal_current[66]`` to ``product[101]`` (lane 0)
   descriptor buffer    +3.7      ``u_desc_input.data_pointer`` to ``slot_data[0][398]``
   descriptor inputs    +4.1      ``desc_data[110]`` to ``u_desc_input.entry_count_bad[1]``
   retire loop          +4.3      ``oldest[18]`` to ``release_pointer[13]``
   register read        +25.4     scan input into ``u_csr.read_data[30]``
   die outputs          over +30
   ===================  ========  ===================================================================

The grade's own checks on this layout passed: stamps, floorplan and the
spare grid (33 groups), SLVT share 27.2% (31,979 of 117,538 cells), clock
skew 47.8 ps at SS and 34.0 ps at FF, port registers +22.0 ps from the
mean, scan shift through all 16 chains, four-state reset and equivalence
with the patched RTL (41 s).

Sign-off and the routed ECO
---------------------------

The whole sign-off of grade-1, built from a clean checkout of 9f4c3e5
(run grade-signoff-1, stopped after its checks had run), failed ``slack``
alone, in ``func`` at SS::

    die0_ready  -> g_die[0].u_die_queue.head_pointer[8]   -2.6 ps
    die0_ready  -> g_die[0].u_die_queue.head_pointer[9]   -1.0 ps
    g_lane[0].u_cull_lane.normal_current[66] -> product[104]   -0.3 ps

The port budget counts from a register at the mean arrival, taken late,
and the head pointer's clock is taken early in another clock region, so
the path pays about 55 ps to the tree and its derates. Its data path held
an LVT OR2 (36 ps). The flow's own view of the same layout read +0.7 ps.
Every other check of that run passed, among them power, IR and the
electrical limits. Four routed repairs of grade-1's routed database
followed, each judged by sign-off's slack check (``--only slack``):

.. table:: Routed repairs of grade-1's routed database

   =====  ======================================================  ==========  ===========  ==========  ==========
   Run    Change                                                  Flow WNS    Sign-off     Sign-off    Core skew
                                                                  (ps)        setup (ps)   hold (ps)   SS (ps)
   =====  ======================================================  ==========  ===========  ==========  ==========
   e3     routed repair aimed 10 ps past zero                     +0.7
   e5     SLVT twin for every LVT or RVT cell of the paths        +0.7        +3.8         +1.6        61.2
          within 15 ps (501 cells on 202 ends)
   e6     as e5 within 25 ps (1,278 cells)                        +3.2                                 hold -5.3
   e7     as e5, clock gates kept out (488 cells)                 +0.5        -0.15        +1.6        47.8
   e8     e3 and e7 together (278 cells on 135 ends)              +0.7        +4.1         +1.6        47.8
   =====  ======================================================  ==========  ===========  ==========  ==========

e5 passed sign-off's slack but swapped 13 clock gates whose enables ended
within the margin, and a faster gate moved its registers' clock: the core
skew at SS rose to 61.2 ps, over the 60 ps limit, with a lane register
13 ps early. Clock gates, clock buffers and spare cells now keep their
flavour. Without them the swap left the port payload path of die 0 at
-0.15 ps, whose data path was all SLVT already and whose clock comes
through the queue's port gate. Aiming the routed repair 10 ps past zero
first (e8) brought the ends within 15 ps from 202 to 135, and sign-off's
slack passed with +4.1 ps. At 25 ps the swap broke hold at SS (-5.3 ps)
and was dropped. e8's settings went into the grade's settings after
placement (``ECO_SETUP_MARGIN = 10``, ``ECO_SLVT_PATH_MARGIN = 15``,
commit c033987). Two clean-checkout sign-offs, at 4284ed0 (e5's settings)
and 3b95016 (e7's), were stopped once these trials had shown their layouts'
misses, before they ended.

grade-signoff-2 and release-1.4
-------------------------------

``make fast-signoff SIGNOFF="signoff run --record"`` in a clean checkout of
c033987 built the grade from the sources, byte for byte as e8, and signed it
off::

    figures: ... power_mw=237.37 period_ns=0.66667 setup_slack_ns=0.004101
      hold_slack_ns=0.001578 max_delays_ns=0.666 ir_drop_scaled_pct=2.3595
    SIGNOFF PASS mcs-fast: 28 passed; not applicable: frozen, antenna, rebuilt,
      levels, faults, record

Its own checks passed in the same checkout: flow (setup +0.7 ps, hold
+5.1 ps at FF in the flow's view, overflow open), stamps, floorplan and the
spare grid, SLVT share 27.48%, clocks (skew 47.8 ps at SS and 34.0 ps at FF,
port registers within 22.1 ps), scan shift through all 16 chains, four-state
reset, equivalence with the patched RTL, and the scaled drop::

    PASS scaled_drop_VDD: 2.11% x 1.0345 = 2.18% (at most 2.4%), 14.7 mV at (63.34, 27.00)
    PASS scaled_drop_VSS: 2.28% x 1.0345 = 2.36% (at most 2.4%), 16.0 mV at (405.32, 9.99)

The floorplan check of that run skipped its routed-layer item, because the
top make handed it no routed DEF; run again with the grade's DEF it passed
(``routed_layers: 126031 routed signal and clock nets, 0 with wires or vias
above M7``), and ``make fast-checks`` now names that DEF. The figures were
committed as cf829c6, and ``signoff run signoff/mcs-fast.toml --release
--out build/signoff/release-1.4`` ran in the same checkout at that commit.
Its first start stopped when the disk filled (``OSError(28, 'No space left on
device')``, in ``macros`` and ``parasitics``); old build folders were removed
and it was run again from the start::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS mcs-fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

In the same checkout ``make fast-handoff`` built the views of release 1.4
from the grade's layout and the reports of grade-signoff-2, with the virus
activity of the patched bench on the grade's netlist at 666.67 ps (every
one of 124 clock gates open in every cycle of the window). The views check
passed at SS, TT and FF (28 arcs within 10 ps each), and its bad input (one
arc of the SS model 40 ps late) failed as expected. The hand-off's SDC
holds ``clk_core`` at 666.67 ps.

.. table:: Release 1.4 against release 1.3 (sign-off, ps unless named)

   ================================  ==================  ==================
   Figure                            1.4 (666.67 ps)     1.3 (689.65 ps)
   ================================  ==================  ==================
   Setup, ``func`` SS / TT / FF      +4.1 / +87.0 /      +7.9 / +98.7 /
                                     +126.9              +144.5
   Setup, ``shift`` SS               +69.3               +16.2
   Hold, worst (FF)                  +1.6                +7.2
   Core skew (sign-off)              41.8                43.2
   Mean insertion, SS                394                 401
   Worst slew, SS                    277                 293
   SLVT share                        27.5%               22.2%
   Power, virus at TT (mW)           237.4               224.2
   Drop VDD / VSS                    2.11% / 2.28%       2.10% / 2.12%
   Drop scaled by 1.0345             2.18% / 2.36%
   Wire length (um)                  1,082,894           957,464
   ================================  ==================  ==================

Virus against the other runs
----------------------------

``make fast-tiles`` in the same checkout measured the six other sustained
runs of the bench on the grade's layout with sign-off's power check, each
over the groups of the virus-power record, whose times the bench gave again
at 666.67 ps, and the virus in a power run of its own (build folders
``build/signoff/fast-power-*``). The windows and figures are estimates on the
SRAMs' typical-only views.

.. table:: Power of the grade's final netlist at TT and 1.5 GHz (mW)

   ===========  ====================================  ==================  ======  ==============  ======
   Run          Window (groups, first entry)          Window (ns)         Total   Combinational   Clock
   ===========  ====================================  ==================  ======  ==============  ======
   virus        80 to 400 at die 0                    797.5 to 2502.5     237.4   51.8            26.7
   random 1     20 to 240, any die                    299.4 to 1471.5     187.6   33.8            13.7
   random 2     20 to 240, any die                    298.7 to 1470.9     187.6   33.8            13.7
   stall        0 to 29, any die                      993.3 to 1456.2     174.2   25.2            12.3
   throughput   8 to 40 at die 0                      376.0 to 1057.9     163.7   16.7            12.3
   fill         10 to 70 at die 0, every port ready   422.6 to 1701.3     163.6   15.3            13.1
   credits      46 to 105, any die                    3333.0 to 7388.3    160.9   15.1            12.2
   ===========  ====================================  ==================  ======  ==============  ======

::

    tile_power: run virus: 121.65 mW in logic, 75.72 mW in excluded cells
    tile_power: tiles of 54 um in which another run leads virus: 0 of 16
    tile_power: tiles of 27 um in which another run leads virus: 0 of 63

The virus leads by 49.8 mW and in every tile. On release 1.1's layout two 27
um tiles under macros were led by the fill and credits runs; on the grade's
none is. The drop of the other runs was not computed, since the virus leads
everywhere.

One make signoff for the three layouts
--------------------------------------

``make signoff SIGNOFF="signoff run --record"`` ran in a clean checkout of
commit ffd4bd4 (build folder empty at the start) and built, checked and
signed off the 1.2 base (run signoff-14), the 1.3 ECO (eco-signoff-3) and
the grade (grade-signoff-3) in one run, from 15:45 to 18:32 UTC: the
grade's flow at 7 threads beside the base's sign-off, then the base's own
checks, the ECO's layout, sign-off and checks, then the grade's sign-off,
its own checks and the tile comparison. Every own check passed but the
listed overflow on each layout (12, 12 and 34 gcells). Excerpts of its log::

    SIGNOFF PASS mcs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS frozen 1.2 netlist: /tmp/rel15/build/mcs/final/mcs_top.v 6ea3664b2aa525e8
    PASS frozen 1.2 def: /tmp/rel15/build/mcs/final/mcs_top.def d5da687b7907f830
    SIGNOFF PASS mcs-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS frozen 1.3 netlist: /tmp/rel15/build/eco/final/mcs_top.v 881d787598342cd2
    PASS frozen 1.3 def: /tmp/rel15/build/eco/final/mcs_top.def 2ea51727187221fa
    SIGNOFF PASS mcs-fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN route_overflow: 34 gcells over the adjusted capacity when detailed routing began, listed in ...
    PASS slvt_share: 32308 SLVT of 117553 standard cells, 27.48%, limit 35%
    PASS clk_core_skew: slow corner, 17793 flops and 18 SRAM clock pins, ... skew 47.8 ps ...
    PASS scaled_drop_VSS: 2.28% x 1.0345 = 2.36% (at most 2.4%), 16.0 mV at (405.32, 9.99) ...
    tile_power: tiles of 27 um in which another run leads virus: 0 of 63

The figures that ``--record`` wrote for the three configurations equal those
already in ``runs/signoff.csv`` (the file came out unchanged). The grade's
final DEF and netlist equal those of grade-signoff-2 byte for byte (SHA-256
53c7f20b556becc9... and 999ce779b81821ad...; its GDS differs in its header
date), so the figures of release 1.4 stand for this build. The tile
comparison's six power runs and the virus's own power run were measured by
``make fast-design fast-tiles`` in the same checkout while the base's
sign-off ran (run grade-tiles-2, 16:03 to 17:10; same figures as
grade-tiles-1); the call inside ``make signoff`` found each run measured on
this layout, took the virus from the grade's sign-off run, simulated the
bench again for the windows and compared the tiles (0 of 16 and 0 of 63
led by another run). ``make fast-tiles`` alone then stopped on the missing
design description, which only ``make fast-signoff`` had made; it now makes
it first.

Not settled
-----------

Global routing ends with 34 gcell edges one track over their adjusted
capacity (22 in grade-0, 12 in the 1.2 base), at the same descriptor-buffer
pin edges as the base's. Detailed routing ends without markers. The margin
is thin: the flow's view is +0.3 ps in the rebase unit and +0.7 ps on the die
inputs, whose budget after uncertainty is 306.7 ps, and each trial above is
one placement.
