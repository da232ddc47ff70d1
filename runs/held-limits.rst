held-limits: the limit stage into the held limits
==================================================

After flow-8, sign-off's only miss was setup in ``func`` at SS, -12.6 ps on
17 endpoints (run signoff-6), all from the rebase unit's product registers
into its held limits (``limited_first``, ``limited_second``)::

    u_rebase.product[153]  clock 430.8 ps (region 2, late)
    ... 15 cells of the add, shift and fit select ...
    _174375_/Y (AO31x2)          0.8312
    rebuffer41592, rebuffer41587 0.8640    long wire, 7 loads
    remap78949/Y (AO221x2)       0.9274
    rebuffer20068, 70109, 20067  1.0029    long wire to the register
    u_rebase.limited_second[49]/D  1.0275  clock 367.0 ps (region 0, early)
    setup (SDFHx2, RVT) 32.8 ps  slack -12.6 ps

The held limits load only at the end of the limit stage and drive the plane
sets and both lanes with over 250 ps to spare (267.6 ps from
``limited_second``, 290.4 ps from ``limited_first`` in the flow's
extraction of flow-8). Placement had spread them after those loads over the
whole width of the block (x from 19 to 382 um, against 114 to 332 um for the
product registers), so the last cells of the stage drove long wires, and the
registers fell into other clock regions than the product registers.

Three changes went in, each judged on its own run:

* After global placement, each held register and the cells that feed it
  alone move to the mean place of the cells that drive that cone's data
  inputs (``HELD_REGISTERS``, 242 registers moved by 48 um on average), and
  legalization and repair follow as for every cell. Build ``held-1``.
* Global routing rounds its adjustment down to whole tracks on each gcell
  edge, so a reserve of 0.15 kept two of the 9 to 12 tracks on M5 to M7.
  These layers carry only through wires and their vias, and 0.05 keeps one.
  On flow-8's clock tree database alone, global routing went from 78 gcell
  edges over the adjusted capacity to 2 (0.10 gave 22). Build ``held-2``,
  the same placement as ``held-1``.
* Before the routed repair, registers whose data inputs end within 10 ps at
  SS take the SLVT twin of their cell, which asks about 12 ps less setup
  than RVT (34.5 against 21.8 ps at the smallest slew) and has the same
  footprint, so no wire changes. 29 registers changed. Build ``flow-9``.

.. table:: Before and after (ps, ``func`` at SS; flow figures on the flow's extraction)

   ===============================  ==========  ==========  ==========  ==========
   Figure                           flow-8      held-1      held-2      flow-9
   ===============================  ==========  ==========  ==========  ==========
   Placed setup (with allowance)    -9.9        -2.8        -2.8        -2.8
   Routed, before the ECO           -26.7       -5.5        -5.0        -5.0
   After the ECO                    -5.9        +0.4        -1.3        -0.4
   Flow check, final layout         -5.9        \-          \-          +0.6
   Sign-off setup, SS               -12.6       +4.3        +3.7        +5.7
   Sign-off hold, worst             +5.6        +7.2        +7.2        +7.2
   Global route, first / repaired   78 / 76     65 / 50     13 / 11     13 / 11
   Design area (um2)                32,068      31,961      31,927      31,927
   ===============================  ==========  ==========  ==========  ==========

Sign-off of ``held-1`` and ``held-2`` ran the slack check alone (``--only
slack``), and each failed only on the pending row of the miss, which nothing
failed under any more. ``flow-9`` had the whole sign-off (run signoff-7): every
timing figure met, the drop was 2.04% on VDD and 2.00% on VSS, and the
virus power 193.3 mW (estimates), but ``electrical`` failed on 19 pins of two
nets of the scan enable's tree at SS::

    fail slew/func/SS: 19 pins over; worst rebuffer141/A 0.334 ns (at most 0.32)

Both modes' constraints hold ``scan_en`` by case analysis, so the flow's
repairs never saw the slews of its nets (in signoff-6 the worst was 0.22 ns,
by chance of placement). The ECO now frees ``scan_en``, runs repair_design with
a tenth of each slew limit in hand on extracted wires, and routes the touched
nets again. On flow-9's routed database it resized 7 cells and added one
buffer, left no slew limit broken with ``scan_en`` free, and the ECO ended at
+0.7 ps. That layout is ``flow-10``, which the release runs judged.

The held registers did not gather as much as intended. They still spread from
x = 38 to 369 um, because the multiplexers that drive them had been placed
along with them, and the move draws a register only that far. Each figure
above is one placement, and the spread between placements in the closure runs
was as large as 20 ps, so the gain of each change alone is not settled. The
remaining global-route overflow (11 gcells, one track each) lies at the
descriptor buffer's edges and under its lower west corner. The router stops
after 27 rounds with or without a higher round limit, and the item stays open.

The release
-----------

A clean checkout of commit e075ca7 rebuilt flow-10 with ``make signoff``
(run signoff-8, SIGNOFF PASS, own checks passing with the overflow open), and
``signoff run signoff/mcs.toml --release`` then passed on it (run
release-1.0)::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS mcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup at SS is +4.3 ps, hold +7.2 ps at FF, the worst slew 0.268 ns at SS, and
the static drop 2.04% on VDD and 2.00% on VSS at 193.3 mW (estimates). Its
DRC ran on 97 of the die's 484 windows, as sign-off draws them.
``make handoff`` then built the views from that layout with the release run's
reports and the virus activity of its netlist.
