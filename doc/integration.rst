Mullein-MCS integration notes
=============================

Mullein-MCS is delivered as one flat hard block, ``mcs_top``, with its GDS,
LEF, Liberty views, netlist, SPEF and SDC. It sits between the front end to
the north and the link adapters to the south, across the chip's spine.

Placement and pins
------------------

.. table:: Pin sides

   ==========================================  =========  ====================================
   Pins                                        Edge       Note
   ==========================================  =========  ====================================
   ``clk_core``, ``rst_core_n``                north      at the centre of the edge
   ``desc_*``                                  north      spread along the edge
   ``die0_*`` to ``die3_*``                    south      die 0 at the west end, die 3 east
   ``clk_reg``, ``rst_reg_n``, ``reg_*``       west
   ``scan_en``, ``scan_in``, ``scan_out``      west
   ==========================================  =========  ====================================

Signals use M1 to M7 inside the block. M8 and M9 carry power only, so routes of
the parent must not cross the block on M8 or M9 except as power.

Clocks and timing
-----------------

Port budgets count from the mean clock arrival at the block's registers, as
sign-off measures them. Balance the parent's clock to that mean insertion
delay, which is 401 ps for ``clk_core`` at SS in the routed block of release
1.3, whose clock tree is release 1.2's (295 ps at TT and 236 ps at FF, run
eco-signoff-2). The registers of the
descriptor and die ports lie within 18 ps of that mean. The descriptor pins stand on the north edge on either
side of the descriptor buffer, none over it, and the die ports on the south
edge above their own banks.

.. table:: Port budgets

   ===============  =======================  ===========================================
   Ports            Budget outside block     Reason
   ===============  =======================  ===========================================
   ``desc_*``       280 ps                   the front end is adjacent
   ``die<d>_*``     340 ps                   the link adapters sit across the spine
   ``reg_*``        45% of 10 ns             register clock
   ``scan_*``       45% of the clock period  test pins
   ===============  =======================  ===========================================

Every port is timed with a ``BUFx2_ASAP7_75t_R`` driver and a 4 fF load.

The register clock ``clk_reg`` (10 ns) is asynchronous to ``clk_core``. A
register access is a four-phase handshake inside the block: the register side
raises a request, holds the address, write flag and data stable, and the core
side answers with an acknowledge, each level through a two-stage
synchronizer. You see only the register port (``reg_req`` and ``reg_ack``),
which is timed on ``clk_reg`` with 45% of its period outside the block. The
interface specification gives the port's protocol.

.. table:: Clock insertion and skew at each corner, run eco-signoff-2

   ======  ====================  ====================  ===========================
   Corner  ``clk_core`` mean     ``clk_reg`` mean      Core skew (flops and SRAMs)
   ======  ====================  ====================  ===========================
   SS      401 ps                139 ps                43.2 ps (sign-off)
   TT      295 ps                103 ps
   FF      236 ps                84 ps                 29.0 ps (own check)
   ======  ====================  ====================  ===========================

Resets
------

Both resets are asynchronous at the pins and synchronized inside. Hold
``rst_core_n`` low for at least 50 ns and ``rst_reg_n`` for at least 40 ns,
with both clocks running. Their order is free: a core reset alone drops what
is in flight and lowers ``desc_ready`` and every ``die<d>_valid`` from the
cycle after the second core edge after ``rst_core_n`` falls until it ends,
and a register reset alone ends any register access. A request that the
core side has not performed by the second core edge after ``rst_core_n`` falls
is performed after the reset ends. One performed at those edges comes before
the reset, which undoes a write.

Scan
----

Scan is full, with 16 chains stitched by location. Chains 0 to 14 hold the
core flops (1,183 to 1,195 each) on ``clk_core``, chain 15 the 85 flops of
the register domain and one spare flop (86) on ``clk_reg``. The 33 spare
flops stand at the ends of their chains, after every logic flop; in release
1.3 the one at the end of chain 1 holds ``STATUS[1]``. Every chain starts at ``scan_in[n]`` and
ends at ``scan_out[n]`` on the west edge. ASAP7's scan flop has an inverted
output only, so each stage inverts the shifted bit: a chain of odd length
returns the complement. Hold ``scan_en`` high to shift; the shift mode's
constraints clock both domains at 10 ns. While ``scan_en`` is high every
clock gate is open and the SRAMs' chip enables are held low. The final scan
netlist and the chain list are among the hand-off views, and ``make
check-scan-shift`` shifts a pattern through every chain of the final netlist.

Power
-----

The block expects bumps at a 50 um pitch over its whole outline, centred on
it, alternating VDD and VSS, landing on its M9 straps. On the 432 x 108 um
outline that is 9 columns of 2 rows, at x 16 to 416 um and y 29 and 79 um;
the bump at the west end of the lower row is VDD. Each is taken as a 16 um
pad over the M9 straps of its rail (``signoff/bumps.toml`` lists the feed
points). In release 1.3 the virus run draws 224.2 mW at TT (113.0 mW in the SRAMs,
an estimate), and the static drop is 2.10% on VDD and 2.12% on VSS against
2.4% (run eco-signoff-2, as in release 1.2), so 2.63% and 2.65% at 1.25
times the virus power against 3%, static drop being linear in the current.
On the layout of release 1.1 the virus led every other sustained run of the
bench in total power and in every 54 um square of logic. Two 27 um squares
under macros drew a little more under the fill and credits runs, whose drop
was lower (1.89% and 1.83% at most, ``runs/virus-power.rst``).

Outline and keep-outs
---------------------

The outline is 432 x 108 um. Signals use M1 to M7 inside it, and M8 and M9
carry the block's power meshes over the whole outline, so the parent may not
route signals over the block on M8 or M9. The LEF abstract blocks every layer
over the outline.

SRAM views
----------

The SRAMs (two 64x256 and sixteen 256x64) have a typical timing view only. The
block's constraints give their own delays twice the cell derate (10%), and
every path through them, and their power (4 mW and 2 mW at full rate), is an
estimate at SS and FF.

Open items
----------

The block is signed off at release 1.6 (run reset-eco-signoff-1, at 666.67
ps), at release 1.5 (run fast-b-signoff-1), at release 1.4 (run
release-1.4), at release 1.3 (run release-1.3) and at release 1.2 (run
release-1.2), with the power-virus run as the workload. The figures in the rest of this paragraph are those of release
1.3; those of releases 1.4 to 1.6 are in their sections below, and their
global routing ended with 34, 7 and 7 gcell edges one track over. Setup at
SS has 7.9 ps in hand in ``func`` and 16.2 ps in ``shift`` (on the new
register read path, under its 689 ps bound), and hold 7.2 ps, so keep the
parent's clock within the insertion and skew figures above. Global routing of the block ended with 12 gcell edges one track over
its adjusted capacity, each with free tracks, and detailed routing ended
clean. That item stands in ``signoff/pending``, as a
target that three different attempts missed (see the run record
``congestion``). No port path misses.

Spare cells and release 1.3
---------------------------

From release 1.2 the block holds 33 groups of spare cells for fixes in
metal and vias alone: on a grid of about 36 um, in each pin channel between
the banks and in the retire fence (see the specification's spare cell
section). Each group has two inverters, two NAND2, two NOR2, an AOI22, an
OAI22, an XOR2, a buffer and a scan flop, tied low by one tie cell. Every
flop is clocked from ``clk_core`` but the one beside the register bridge,
at (54.1, 54.0) um, which is on ``clk_reg``. Release 1.2 differs from 1.1 in
every layer, so a parent that used the 1.1 views must take all of 1.2's.

Release 1.3 adds ``STATUS[1]`` (``draw_ready``) and the revision field in
bits 15:8 of ``ID`` (0x4D430102), as described in the interface
specification. Release 1.2 reads ``STATUS[1]`` as 0 and ``ID`` as
0x4D430002, so software tells the two apart by the revision. ``STATUS[1]``
is high while the input stage holds a complete draw header. It rises two
core clock edges after the second draw beat's transfer and falls on a dropped
short or lone draw header and on a core reset; the interface specification
gives the cycles and what a read in the first cycle after a reset returns.

Release 1.3 is a metal-only ECO on release 1.2. 12 spare cells are put to
use, and the 24 nets that they touch are routed again:

.. table:: Spare cells used by release 1.3

   ====================  ========  ===============  ================================
   Cell                  Function  Place (um)       Use
   ====================  ========  ===============  ================================
   ``spare_00_flop``     SDFH      (20.2, 24.4)     holding register of ``has_draw``
   ``spare_15_inv_2``    INV       (196.2, 54.4)    ``has_draw`` from the flag's QN
   ``spare_08_buf_1``    BUF       (111.2, 22.5)    repeater towards the holding flop
   ``spare_14_buf_1``    BUF       (198.9, 19.3)    ``STATUS`` decode tap
   ``spare_11_buf_1``    BUF       (155.4, 22.5)    ``ID`` decode tap
   ``spare_00_nor2_2``,  NOR2,     (19.5 to 21.7,   read-data bits 1 and 8: their
   ``_nor2_1``,          INV,      19.0 to 19.3)    new D logic, each term entering
   ``_inv_1``,           OAI22,                     as ``D | (load & term)``
   ``_oai22_1``,         NAND2
   ``_nand2_2``,
   ``_inv_2``,
   ``_nand2_1``
   ====================  ========  ===============  ================================

The holding flop stays on scan chain 1, at its end, and on ``clk_core``.
Only M2 to M7 and the vias V1 to V6 change. The cells, pins, outline, M1,
M8, M9, the power meshes and the clock tree stay as in release 1.2
(sign-off's frozen check against the 1.2 layout, and the project's
comparison of the two final DEFs, ``make eco-layout-diff``). The LEF
abstract and the two modes' constraints of the hand-off are the same files
as release 1.2's; the GDS, netlist, SPEF, Liberty views and virus activity
are new, so take all of them. 384 spare cells stay free for later fixes:
28 groups untouched, groups 8, 11, 14 and 15 less one buffer or inverter
each, and group 0's AOI22, XOR2, buffer and tie cell. 32 spare flops stay
free, 31 on ``clk_core`` and group 3's, beside the register bridge, on
``clk_reg``.

Release 1.4, the 1.5 GHz grade
------------------------------

Release 1.4 has release 1.3's function, registers and ``ID`` (0x4D430102),
laid out again so that it meets ``clk_core`` at 666.67 ps (1.5 GHz) as well
as 689.65 ps. The port budgets of the table above are absolute, so at
1.5 GHz the descriptor inputs keep 366.7 ps and the die ports 306.7 ps
inside the block after the 20 ps of uncertainty. Take every view of release
1.4 again: its cells, wires, clock tree and pins' timing differ from 1.3's.
The outline, pin sides and order, signal layers, bump pattern and spare
grid are those of releases 1.2 and 1.3. No spare cell is in use, so all 396
stay free for later fixes, and the ``STATUS[1]`` holding register is a flop
of the netlist.

.. table:: Clock insertion and skew of release 1.4, run grade-signoff-2

   ======  ====================  ====================  ==========================================
   Corner  ``clk_core`` mean     ``clk_reg`` mean      Core skew (flops and SRAMs)
   ======  ====================  ====================  ==========================================
   SS      394 ps                62 ps                 41.8 ps (sign-off), 47.8 ps (own check)
   TT      296 ps                45 ps
   FF      240 ps                36 ps                 34.0 ps (own check)
   ======  ====================  ====================  ==========================================

Balance the parent's clock to the ``clk_core`` mean at the corner you
sign off. The registers of the descriptor and die ports lie within 23 ps of
that mean. Setup at SS has 4.1 ps in hand in ``func`` at 666.67 ps and hold
1.6 ps at FF, less than release 1.3's 7.9 and 7.2 ps, so keep the parent's
clock within these figures.

The virus run draws 237.4 mW at TT at 1.5 GHz (115.7 mW in the SRAMs, 26.7
mW in the clock, estimates). Sign-off charges each SRAM its full-rate power
at 1.45 GHz, so the drop of each rail is also taken times 1.0345, an upper
bound: 2.11% on VDD and 2.28% on VSS from sign-off, 2.18% and 2.36% scaled,
against 2.4% (2.73% and 2.95% at 1.25 times the virus power, against 3%).
The worst VSS point is a clock buffer over the die 3 banks at (405.3, 10.0)
um, as in release 1.3.

Release 1.6, die valid in the first cycle of a core reset
---------------------------------------------------------

Release 1.6 is release 1.5 with every ``die<d>_valid`` low from the cycle in
which a core reset takes effect. The registers, ``ID`` (0x4D430102),
constraints, outline, pins, macro places, spare grid and clock tree are
release 1.5's, and every cell of release 1.5 keeps its master and place.
Eight cells were added in place of fill, and 17 nets were routed again.

Each ``die<d>_valid`` now also depends on the core reset's synchronizer
register, whose signal reaches a gate before the die's port buffer through
one or two buffers. Its clock-to-output arc at SS is therefore later than
release 1.5's, with 54 to 97 ps in hand against the 340 ps output budget in
the flow's timing. Take the timing models of release 1.6 again. The clock
insertion, skew, hold (9.8 ps at FF), power (229.7 mW at TT, 114.3 mW of it in
the logic) and drop (2.25% on VDD, 2.33% scaled) are those of release 1.5
within 0.1 ps and 0.1 mW, and setup at SS in ``func`` has 12.4 ps in hand
(run reset-eco-signoff-1).

The views of release 1.6 were built from its layout and the reports of run
reset-eco-signoff-1 (release run release-1.6). Their arcs lie within 10 ps
of flat timing at SS, TT and FF.

Release 1.5, power and hold margin recovered
--------------------------------------------

Release 1.5 is the same 1.5 GHz part as release 1.4, with the same function,
registers, ``ID`` (0x4D430102), constraints, outline, pins and pin order,
signal layers, bump pattern, macro places and spare grid. It is laid out
again from a netlist synthesized for 689.65 ps, so its cells, wires, clock
tree and the pins' timing differ from release 1.4's: take every view of
release 1.5 again.

Its clock insertion is lower than release 1.4's by more than 10 ps. This is
a change that the parent must balance to: a parent balanced to release 1.4's
394 ps at SS would capture the descriptor stream 25 ps early and lose that
much of the front end's budget, and the die outputs would lose hold at the
link adapters. The timing models of release 1.5 carry the new insertion.

.. table:: Mean clock insertion of release 1.5 against release 1.4, sign-off's sinks (run fast-b-signoff-1)

   ======  =======================  =======================  ====================
   Corner  ``clk_core`` mean        ``clk_reg`` mean         Own check, flop mean
   ======  =======================  =======================  ====================
   SS      369 ps (394, -25 ps)     65 ps (62)               365.7 ps (389.3)
   TT      274 ps (296, -22 ps)     47 ps (45)
   FF      220 ps (240, -20 ps)     37 ps (36)               215.6 ps (234.2)
   ======  =======================  =======================  ====================

Release 1.4's figures are in brackets. The core skew is 39.6 ps at SS and
29.3 ps at FF in the own check, and the port registers lie within 22 ps of
the mean. Setup at SS has 10.9 ps in hand in ``func`` at 666.67 ps, and hold
9.8 ps at FF in both modes (the least at any corner), so a parent that times
the block flat and reads hold inside it 4 to 6 ps worse keeps at least 3.8
ps.

The virus run draws 229.7 mW at TT at 1.5 GHz, of which 115.4 mW in the
SRAMs and 114.3 mW in the logic (26.8 mW in the clock), estimates, against
237.4, 115.7 and 121.7 mW in release 1.4. The static drop is 2.25% on VDD
and 2.13% on VSS from sign-off, 2.33% and 2.21% scaled by 1.0345, against
2.4% (2.91% and 2.76% at 1.25 times the virus power, against 3%). The worst
VDD point is a port buffer at (63.2, 2.7) um, the worst VSS point the die 3
bank at (422.0, 22.2) um. The virus leads every other sustained run in every
54 um tile, and in 59 of 63 tiles of 27 um (run fast-b-tiles-1).

The views of release 1.5 were built from its layout and the reports of run
fast-b-signoff-1 (release run release-1.5). Their arcs lie within 10 ps of
flat timing at SS, TT and FF.

Hand-off views
--------------

The views are built from the final layout of a build folder. They are not
kept in the repository, so you rebuild them from the layout that was signed
off.

.. table:: Hand-off views

   ==========================  ===================================================
   File                        Contents
   ==========================  ===================================================
   ``mcs_top.gds``             routed layout with the standard cells merged in;
                               the SRAM macros are empty cells, as the kit has
                               only their abstracts
   ``mcs_top.lef``             abstract of 432 um by 108 um, signal pins on M4
                               and M5, ``VDD`` and ``VSS`` on the M9 straps, and
                               M1 to M9 obstructed over the whole outline
   ``mcs_top.v``               final scan netlist, without fill, decap and tap
                               cells
   ``mcs_top_<corner>.lib``    timing model of the functional mode at ``ss``,
                               ``tt`` and ``ff``
   ``mcs_top_<corner>.spef``   parasitics of the routed wires for each corner
   ``mcs_top_<mode>.sdc``      stand-alone constraints of ``func`` and ``shift``
   ``virus_activity.*``        switching activity of the power-virus run on the
                               final netlist
   ``reports/``                timing, power and IR reports and ``report.json``
                               of the sign-off run
   ==========================  ===================================================

The kit has one set of extraction rules, so the three SPEF files hold the
same values. Each timing model was written in a session with only its own
corner loaded, from the functional constraints without their driving cells,
so your own drivers count once.

Timing against the views
~~~~~~~~~~~~~~~~~~~~~~~~

At the parent level, time the block by ``mcs_top_ss.lib`` for setup and hold
and by ``mcs_top_ff.lib`` for hold, with propagated clocks. ``mcs_top_tt.lib``
serves typical timing only, as the models carry no power. Each model carries
the block's clock insertion delay, which the timer drops from every arc when
the clock is ideal. The models' delays are nominal and take your 5% derate, as the
block's own cells would, while their setup and hold values already hold the
block's derate. The models time only the functional mode, with ``scan_en``
held low.

For a flat run of the whole chip, read ``mcs_top.v`` with the parent's
netlist and each corner's SPEF with ``read_spef -path`` on the block's
instance. To time the block alone as sign-off does, read ``mcs_top.v``, the
corner's SPEF and ``mcs_top_func.sdc`` or ``mcs_top_shift.sdc``. These
constraints source no file. Their port delays count from the clock pin of one
register (``-reference_pin``), the one nearest the mean clock arrival at every
corner, so the same file serves at SS, TT and FF.

The SRAM macros have a typical view only, so arcs through them are estimates
at SS and FF.

Rebuilding the views
~~~~~~~~~~~~~~~~~~~~

Build the layouts first (``make reset-eco-gds``, or ``make fast-b-gds``,
``make fast-gds`` and ``make gds eco-gds`` for the earlier releases), then
run::

   make handoff

for the views of release 1.6, from its layout in ``build/reset-eco`` and the
reports of its sign-off run ``build/signoff/mcs-reset-eco``, or::

   make fast-b-handoff

for those of release 1.5, from its layout in ``build/fast-b`` and the
reports of ``build/signoff/mcs-fast-b``, or::

   make fast-handoff

for those of release 1.4, from the grade's layout in ``build/fast`` and the
reports of ``build/signoff/mcs-fast``, or::

   make eco-handoff

for those of release 1.3, from the ECO layout in ``build/eco`` and the
reports of ``build/signoff/mcs-eco``, or::

   make handoff-build BUILD=build/mcs SIGNOFF_RUN=build/signoff/mcs

for those of release 1.2. The views are written to
``build/reset-eco/handoff``, ``build/fast-b/handoff``, ``build/fast/handoff``,
``build/eco/handoff`` and ``BUILD/handoff``. The target never rebuilds the
layout, and it rebuilds a view only when the final database or the view's script has
changed. It copies the reports of the sign-off run without the run's
scripts and logs, and fails when the run has no ``report.json``, no setup
or hold report for a mode and corner, or no IR report, or when it read
another GDS or DEF than the final layout (the DEF of the earlier release
that the run compared it with excepted). The power-virus activity is that of
``make virus-activity`` on the same layout, run first where it is missing;
for releases 1.3 to 1.6 it runs the patched bench on that release's
netlist, at the grade's period for 1.4 to 1.6. Give
``VIRUS_ACTIVITY=FILE`` to send another file, or an empty value to leave
the activity out, which make then says. ``make handoff``, ``make
fast-b-handoff``, ``make fast-handoff`` and ``make eco-handoff`` also run the
comparison of the models below on their views.

To check the models against the routed netlist, run ``make check-views``.
It times setup and hold at a few inputs (``desc_valid``, ``desc_kind``,
``desc_data``, ``die0_ready``, ``die3_ready``) and the clock-to-output delays of
``desc_ready``, ``die<d>_valid`` and ``die<d>_data`` in each model, and compares
them with flat timing of ``mcs_top.v`` with that corner's SPEF and the
functional constraints. Every arc must agree within 10 ps.
``make test-check-views`` shows that the comparison fails on a slow model with
one arc 40 ps late.

Power-virus stimulus
--------------------

The testbench's ``virus`` run is the power-virus stimulus, and its activity
drives the static IR analysis. It offers 480 groups of eight meshlets back to
back, each after a new draw header that inverts every plane, camera and draw
ID bit of the draw before, with one more draw before every eighth group, with
``CTRL`` set to ``0xFF`` and every die port ready in every cycle. The
specification's power-virus section gives its values and why they switch the
rebase unit's and the lanes' arrays the most. The power window runs from the
first entry of group 80 at die 0 to that of group 400, which the run prints
as ``virus_start_ns`` and ``virus_end_ns`` (814.5 ns and 2580.9 ns, 2,560 core
cycles).

The run fails unless each of these holds:

* Every sphere and cone bit of each descriptor is inverted from one
  descriptor beat to the next.
* Every draw inverts every plane, camera and draw ID bit of the draw
  before, and every group header follows a new draw.
* Four of the eight meshlets of every group survive, and each survivor is
  sent to all four dies. Before it starts, the run checks with the model that
  each of its four descriptor classes splits so under both draws.
* ``CTRL.gate_open`` reads set at the start and at the end of the window, and
  ``CTRL`` is not written in between. The bench sees only the ports, so it
  cannot observe a clock gate itself. Every clock gate's enable includes
  ``gate_open``, and ``make virus-activity`` checks each gate of the final
  netlist.
* Every die port is ready in every cycle, and once a die has started to send
  a group, it sends one entry in every cycle until that group is done.

The retire unit releases a whole group at once, so a die's queue holds a
released entry from the group's first entry on its port to its last. With two
lanes each die's queue receives 0.5 entries a cycle, and in the window each
die sends an entry in 50.0% of the cycles, four cycles on and four off
(``make virus-queue-reads``). The requirement that every queue is read in
every cycle of the virus run is therefore not met, and the README lists it
as open. Sign-off's power check charges each SRAM its full-rate power (4 mW
for a 64x256 macro, 2 mW for a 256x64 bank) on top of its Liberty power, so
the SRAM share of the virus power does not depend on how often the queues are
read.

Virus activity
~~~~~~~~~~~~~~

``make virus-activity`` runs the virus test on the final netlist of a build
(``$(OUT)/final/mcs_top.v``, zero delay) twice. The first run must end in
``BENCH PASS`` and gives the window. The second stops at the window's end
and writes the switching activity of ``mcs_tb/dut`` inside the window as
SAIF, in picoseconds, for every net of the netlist and every pin of its
cells. Read it with the scope ``mcs_tb/dut``. The target passes only if every
clock gate of the netlist passed the clock in every cycle of the window (125
of 125 gates on flow-10) and at least 95% of
the cell pins have activity. Rerun it on another build with
``BUILD``, or on another netlist with ``VIRUS_NETLIST``::

   make virus-activity BUILD=build/mcs

.. table:: Outputs in ``$(OUT)/virus/``

   ================  =====================================================
   File              Contents
   ================  =====================================================
   ``mcs_top.saif``  activity of the window, named by ``VIRUS_ACTIVITY``
   ``run.log``       the whole run on the netlist, with its figures
   ``window.txt``    start and end of the window in ps
   ``window.log``    the run that wrote the activity
   ================  =====================================================

``make test-virus-activity`` holds the gate check to a 400 ns window of the
``throughput`` run, which leaves the gates to the units' activity, and
passes only when the check refuses it.

The virus power of the final netlist at TT, with extracted parasitics, is
222.8 mW, of which 113.0 mW is in the SRAMs (an estimate, because the SRAM
views are typical-only). It is the highest of the bench's sustained runs,
whose next is 178.1 mW under random one-group draws, and the highest in every
54 um square of logic (``runs/virus-power.rst``).
