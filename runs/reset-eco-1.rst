Release 1.6: die valid in the first cycle of a core reset
=========================================================

Cause
-----

Each ``die<d>_valid`` came straight from the die queue's ``port_valid``
register. The core reset is synchronous, so that register clears at the edge
after the synchronized reset falls, which is the third core edge after
``rst_core_n`` falls. ``desc_ready`` and ``reg_ack`` include the reset for
that cycle, but the die ports did not, so an entry that waited at a ready die
transferred at the third edge while the logic behind the port was in reset.
The locked testbench checks the ports in reset from the fourth edge on, so it
passed.

Fix
---

The RTL patch ``eco/reset/rtl.patch`` gates each die's valid with the
synchronized core reset in ``mcs_top`` and adds the reset to the die queue's
own transfer term, which only feeds a register that the reset clears. The
bench patch ``eco/reset/bench.patch`` adds a case to the ``resets`` runs:
every die ready, one draw that keeps every sphere and sends every meshlet to
all four dies, four groups of 32, and ``rst_core_n`` lowered at a point of the
core cycle that the seed chooses while the ports stream. Every
``die<d>_valid`` and ``desc_ready`` must be low from the third core edge
after the fall until the reset ends, and the case fails unless every die took
an entry at both of the first two edges and still held a released one.

.. table:: The new case in the simulator (``make test-reset-eco-bench``) and in Verilator

   ================================  ======================================================
   Sources                           Result of both ``resets`` runs
   ================================  ======================================================
   Release 1.3's RTL                 BENCH FAIL, ``die<d>_valid high at core edge 3 after
                                     rst_core_n fell`` for every die
   Release 1.6's RTL                 BENCH PASS; every die took two entries, ports low
                                     from edge 3 to the end of the reset
   Release 1.6's RTL, die 2 ungated  BENCH FAIL for die 2 alone
   ================================  ======================================================

The twelve runs take 3.2 to 3.4 s together in Verilator, and each
``resets`` run about 0.1 s more than before.

Layout
------

The layout is an ECO on release 1.5's final database (``eco/reset.tcl``,
``make reset-eco-gds``). A ``NOR2x2`` before each die's valid port buffer
takes the valid register's ``QN`` and the asserted level of the synchronized
core reset, the reset register's ``QN``. A buffer beside the reset register
takes the new branches, so that their wire does not slow the reset's
existing paths, and repeaters along the line to each gate carry the level
within the 340 ps output budget. Each new cell takes the place of fill cells
in the row nearest its aim, so no other cell moves, and only the nets whose
pins changed are routed again, with every other wire held as a special wire.

.. table:: Two tries, the flow's timing on extracted wires at SS (ps)

   ======================================  ========  ==========  ==========  ==========  ==========
   Repeaters                               Cells     die0        die1        die2        die3
   ======================================  ========  ==========  ==========  ==========  ==========
   Release 1.5, no gate                    0         +77.1       +104.6      +98.1       +93.8
   ``BUFx4f`` (RVT) every 50 um            16        -103.0      -48.2       -39.2       -154.2
   ``BUFx12f`` (SLVT) every 120 um         8         +59.2       +97.3       +74.0       +54.5
   ======================================  ========  ==========  ==========  ==========  ==========

In the first try each RVT stage cost about 50 ps at SS, nearly all of it in
the cell, so four stages to die 3 took 300 ps. The second try has one
repeater on the way to dies 0, 2 and 3 and none to die 1, with 17 nets
routed again and no router marker. The block's worst setup in the flow's
timing stayed at +8.7 ps and hold at +10.0 ps at FF.

Equivalence
-----------

The own equivalence check first used the synthesis stages of release 1.6's
RTL as hints, which name the reference's cells alike but pair none of the
netlist's registers: it ended undecided (exit 2) after 887 s. The netlist is
release 1.5's with eight gates added, so release 1.5's stages guide it now,
and it proved the netlist equal to release 1.6's RTL in 45 s. Against release
1.3's RTL, which differs from the netlist only in the cycle in which a core
reset takes effect, the check also ended undecided, after 14 minutes, so the
bad input is a copy with one die's valid inverted, found different at
``die2_valid`` in 152 s.

Sign-off
--------

A first sign-off in the working build (run r1, not in the table of runs)
passed every check but two. ``macros`` stopped on a missing source file,
because a make call during the run copied the patched sources again, and
``record`` had no row yet.

The sign-off of release 1.6 (run reset-eco-signoff-1) was one ``make
reset-eco-signoff SIGNOFF="signoff run --record"`` from a clean checkout of
commit d981d68, which built release 1.3's and release 1.6's sources, release
1.5's flow and the ECO, and took 70 minutes in all:

.. code-block:: text

   SIGNOFF PASS mcs-reset-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS frozen 1.5 def: /tmp/rel17/build/fast-b/final/mcs_top.def 1b1b377e74e13738
   PASS route_overflow_bound: 7 gcells over the adjusted capacity, at most 34
   PASS slvt_share: 32296 SLVT of 118100 standard cells, 27.35%, limit 35%
   eqcheck: PASS, the netlist is equivalent to the RTL
   PASS scaled_drop_VDD: 2.25% x 1.0345 = 2.33% (at most 2.4%), 15.7 mV at (63.15, 2.70) on output23191, worst of 251540 points

Its final netlist and DEF equal those of the working build, and every own
check passed.

.. table:: Release 1.6 against release 1.5 (runs reset-eco-signoff-1 and fast-b-signoff-1)

   ====================================  ==============  ==============
   Figure                                Release 1.6     Release 1.5
   ====================================  ==============  ==============
   Logic power, virus at TT (mW)         114.32          114.31
   Power, virus at TT (mW)               229.73          229.72
   Hold, FF, both modes (ps)             +9.8            +9.8
   Setup, ``func``, SS (ps)              +12.4           +10.9
   Setup, ``func`` TT and FF (ps)        +87.5, +129.4   +87.0, +127.7
   Drop, VDD and VSS                     2.25%, 2.13%    2.25%, 2.13%
   Placed logic cells                    118,100         118,092
   Wire length (mm)                      981.3           980.8
   ====================================  ==============  ==============

The setup gain at SS in ``func`` was not traced to a path. The virus run's
window reads each die's queue in 50.0% of its cycles on release 1.6's netlist
(``make reset-eco-queue-reads``), the figure that ``signoff/pending`` gives
for the virus requirement.

The release run, ``signoff run signoff/mcs-reset-eco.toml --release`` in the
same checkout after the figures were recorded (commit 6f7fa0a), gave
SIGNOFF PASS with 30 checks, ``record`` within its bounds (25 of 25 items), in 33 minutes (run release-1.6). ``make handoff`` then built the views
there in 5 minutes: the views check kept all 28 arcs within 10 ps of flat timing at SS, TT and FF and failed on the shifted model, and ``make reset-eco-queue-reads`` gave 50.0% for every die, with its bad input failing on die 2.

The virus against the other sustained runs, tile by tile (``make
reset-eco-tiles``, run reset-eco-tiles-1, in the working build, whose final
DEF equals the signed-off one), gave release 1.5's result: 229.7 mW against
183.2 mW for the random runs, the most in 16 of 16 tiles of 54 um and in 59
of 63 tiles of 27 um, with the same four tiles led by the random and
throughput runs.

CI on clean clones with an empty home gave "ci: 37 passed, 0 failed" at
commit 42a777f in 42 minutes, with the sign-off running beside it, and at
commit 34f70ee, after the ECO scripts came to share their routing, in 38
minutes.

What was not done
-----------------

- ``make signoff`` as a whole, with the base and release 1.3 signed off
  again, was not run at any commit of this change.
- A window in which every queue is read in every cycle (queues filled with
  every die not ready, then drained) was not built, so its power and drop
  are unknown.
