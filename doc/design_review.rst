Mullein-MCS design review
=========================

The plan was read against the requirements, with concrete cases worked through
it. A second reading of the plan found five more cases (rows 11 to 15). The
reports of the first whole sign-off run (signoff-4, setup at SS -122.5 ps)
showed eight more faults of the plan (rows 16 to 23). A comparison of the
virus run with the other sustained runs showed one more (row 24). The plan for
releases 1.2 and 1.3, spare cells and a register change made in metal alone,
was read in the same way and gave rows 25 to 29, the plan for the 1.5 GHz
grade of release 1.4 gave rows 30 to 33, and the plan for release 1.5, power
and hold margin recovered on the 1.5 GHz part, gave rows 34 to 38. Each fault
is fixed in the specification. The last column names what shows that the fix
holds at release 1.0, at release 1.1 for row 24, at releases 1.2 and 1.3 for
rows 25 to 29, on the grade's layout for rows 30 to 33, and on release 1.5's
layout for rows 34 to 38 (run fast-b-signoff-1 in one ``make signoff`` from
a clean checkout of commit 3ebe235). A testbench run (``+test=NAME``) ran in the release
sign-off run on the RTL and on the synthesized and final netlists. A
``make`` target runs in CI, and a run record is under ``runs/``.

.. list-table:: Faults and their fixes
   :header-rows: 1
   :widths: 4 8 30 30 14

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 1
     - high
     - Every meshlet survives to all four dies with ports always ready. Each
       die gets more entries a cycle than it sends, so a later group
       overwrites unsent entries.
     - The feeder reserves each group's count in every die queue before the
       group starts, and the compactor returns the unused part. Lanes and
       compactor never stall once a group has started.
     - ``fill``
   * - 2
     - high
     - One-group draws back to back cost a buffer write slot each group.
     - A two-beat skid, from which header beats leave without a buffer slot.
     - ``throughput``
   * - 3
     - high
     - Five lanes would need 2.5 meshlets a cycle, which the single-port
       buffer and the die ports cannot carry.
     - The lane count is set within 2 to 4. Trial synthesis chose 2.
     - runs trial-synthesis-2 and trial-synthesis-4 (record
       ``trial-synthesis``)
   * - 4
     - medium
     - With the lanes stalled, headers had room for about two groups, and a
       draw header could overwrite planes still being read.
     - The rebase unit rebases on arrival into eight plane sets. A draw header
       waits until the previous group's rebase is done.
     - ``stall``
   * - 5
     - high
     - A core reset between the core's acknowledge and the register side's
       capture gives mixed read data.
     - The crossing's holding registers have no reset, each side loads its own
       only while idle, and a new request waits for the acknowledge to be low.
     - ``resets``
   * - 6
     - high
     - A die port's output register behind a gate enabled by ready is never
       reset while ready is held low.
     - A clock gate only saves power. Load enables stay in the D path, and
       each gate's enable includes reset and a force-open bit.
     - ``resets`` (ready low through reset), ``virus`` (gates forced open),
       and the four-state reset check ``make check-reset-x``
   * - 7
     - high
     - A reset in mid-group shifts every later group's planes, and counts of 0
       or above 32 stall retire.
     - The input stage tracks the open group, drops orphan beats, closes a
       group on a new header, rejects bad counts and waits for a draw header.
     - ``malformed``
   * - 8
     - medium
     - A lowered credit register leaves a die with more outstanding entries
       than it allows.
     - Credits are the register less the entries released and unsent, as a
       signed count.
     - ``credits``
   * - 9
     - medium
     - A port register at SS, timed against the ideal clock at the pin, misses
       the 340 ps output budget.
     - Port budgets count from the mean clock arrival, and port registers are
       clocked within 30 ps of it.
     - release-1.0: output setup at SS in ``slack`` and port skew at every
       corner in ``clocks``; the CI clocks step (``make check-clocks``)
   * - 10
     - medium
     - Virus power near the IR limit with M8 straps only under bump rows.
     - Dense M8 and M9 meshes over the whole outline, sized from the first
       virus power figure.
     - release-1.0: ``ir`` at the virus power; release-1.1: ``ir`` at the
       power of the new virus (2.21% on VDD); records ``ir-channels`` and
       ``virus-power``
   * - 11
     - high
     - Wholly culled groups behind a waiting group fill any retire table,
       because only queue space limits group starts.
     - The retire table holds eight groups, and the feeder starts a group only
       when fewer than eight are started and unreleased.
     - ``credits``
   * - 12
     - high
     - A ninth group header overwrites the plane set of a group that has not
       started.
     - A group header waits in the skid until a plane set is free. A set is
       freed only after the group's last slot is issued.
     - ``stall``
   * - 13
     - high
     - A group closed early has no last meshlet, so retire waits for ever.
     - The input stage sends a close marker through the buffer, and the feeder
       issues it as an empty slot that ends the group.
     - ``malformed``
   * - 14
     - medium
     - Whether a rejected header or a draw header closes an open group is not
       defined.
     - Every header beat, valid or not, closes the open group. Descriptors are
       dropped until a valid group header, and everything until a complete
       draw header.
     - ``malformed``
   * - 15
     - high
     - A short core reset lets the core reload read data while the register
       side captures it.
     - The minimum length of ``rst_core_n`` is five ``clk_reg`` cycles
       (50 ns).
     - ``resets``
   * - 16
     - high
     - The limit stage of the rebase unit wrote planes 4 to 7 straight into
       the plane sets, whose registers lie over the whole block because both
       lanes read them: -122.5 ps at SS in sign-off, depth and distance
       together.
     - Planes 4 to 7 load a register of their own (``limited_second``) at the
       edge at which the rest of the set is written, and go into the set one
       edge later; a read in between takes them from that register. The
       latency keeps its cycle count. After global placement the held limits
       are moved to the cells that drive them.
     - ``latency`` and the unit's two assertions in every bench run of
       release-1.0; ``slack`` at SS; records ``rebase-sets`` and
       ``held-limits``
   * - 17
     - medium
     - The clock gates hung on the trunk's half buffers, so paths shared only
       the root, and the derates acted on about 400 ps of insertion on each
       side.
     - The root drives two half buffers and each half four region taps. A
       region's clock gates and SRAM buffers join its tap's net, and the
       region's free flops get a tree under the tap.
     - release-1.0: ``clocks`` and ``slack``; ``make check-clocks``; record
       ``clock-regions``
   * - 18
     - high
     - With 280 ps of input delay, every skid data register loaded under a
       select made from downstream ready: -81.3 ps from ``desc_valid``
       through a tree of about 1,000 loads.
     - The two skid entries are written in turn at a write pointer and read at
       a read pointer. An entry's load enable is a register alone, and the
       descriptor pins stand beside the buffer, none over it.
     - release-1.0: input paths in ``slack`` at SS; ``throughput`` and
       ``malformed``; record ``desc-skid``
   * - 19
     - medium
     - Placement drew the retire unit to the west end, about 350 um from die
       3's port, and the die ports' control with it (-23.3 ps from
       ``die3_ready``).
     - The retire unit and the logic that only it loads are fenced in a box
       40 um wide in the middle of the south edge, sized for them at half
       density.
     - release-1.0: die ready inputs and retire paths in ``slack``; record
       ``retire-fence``
   * - 20
     - medium
     - Detailed routing started with 656 to 1,161 gcell edges over the global
       router's capacity, at the descriptor buffer's pin edges.
     - Each layer keeps the reserve that suits what it carries (a quarter of
       M2 to M4, one track of M5 to M7). No descriptor pin stands over the
       buffer, a soft blockage 4 um wide lines each pin edge and lower corner,
       and a 2.4 um channel runs above the buffer.
     - the flow check's ``route_overflow`` (11 gcells of flow-10 stand open,
       one track each, listed with their cause and the attempts made); record
       ``congestion``
   * - 21
     - high
     - The queue banks and the buffer macros stood back to back, 1 nm apart,
       without an abutment rule from their abstracts: 448 router markers.
     - Every macro stands at least 0.288 um from its neighbours, four times
       the widest spacing rule of M1 to M4.
     - ``make check-floorplan`` (``macro_spacing``) and its bad input
       ``test-check-macros``; release-1.0 ``drc``; record ``macro-spacing``
   * - 22
     - medium
     - The SRAM clock pins arrived 27 to 51 ps after the flop mean at SS, and
       the skew figure counted flops alone.
     - The 60 ps skew limit counts every sink of ``clk_core``, SRAM clock pins
       included, and each SRAM gets a clock buffer on its region's tap.
     - ``make check-clocks`` over flops and SRAM pins, and its bad input (one
       bank's clock pin delayed); release-1.0 ``clocks``
   * - 23
     - medium
     - Placement judged setup on ideal clocks: -36.7 ps placed against
       -121.4 ps routed, a gap of 85 ps.
     - The stages before the tree add an allowance of 50 ps to the
       constraints' setup uncertainty, derived in the specification's clock
       section; the constraints' own figures are unchanged.
     - record ``tree-allowance`` (placement within about 20 ps of routing in
       the closure runs)
   * - 24
     - high
     - The virus run had one draw for all its groups, with power-of-two
       normals and the origin at zero, so the rebase unit worked once and the
       lanes' multipliers saw sparse operands. The random run, with a new draw
       of random planes before every group, drew 29.7 mW of combinational
       power against the virus's 20.0 mW and led it in 24 of 62 tiles of
       27 um by up to 63%, so the drop figure did not rest on the worst case.
     - The virus sends a new draw before every group of eight meshlets, each
       the complement of the one before, with one more draw before every
       eighth group, and dense operands derived from the Booth arrays in the
       specification's power-virus section. The run checks the draw
       inversion, a draw before every group and the split of its descriptor
       classes under both draws.
     - ``virus`` and its bad inputs; ``make virus-activity``; record
       ``virus-power`` (222.8 mW, led only in two tiles of 27 um under
       macros, whose runs' drop was computed); release-1.1 ``power`` and
       ``ir``
   * - 25
     - high
     - With every spare flop beside the register block on ``clk_reg``, the
       holding register for ``STATUS[1]`` would take ``has_draw`` from
       ``clk_core`` and feed the read-data register on ``clk_core`` without
       a synchronizer, and moving its clock pin would change the frozen
       clock tree.
     - Each spare flop takes the ungated clock of the logic beside it:
       ``clk_core`` everywhere, ``csr`` included, and ``clk_reg`` only in the
       group nearest the register bridge. The ECO uses the nearest
       ``clk_core`` spare flop to ``csr``.
     - ``make check-floorplan`` (``spare_clocks``, which prints each group's
       clock) and its bad input ``test-check-spares``; the ECO's sign-off
       (``crossings``, ``equiv``, ``frozen`` clock_tree)
   * - 26
     - medium
     - A spare flop put to use as a functional register but left off every
       chain is uncontrolled in capture, and scan is no longer full, while
       sign-off compares functional mode only.
     - Spare flops are scan flops with D tied low, stitched after the last
       logic flop of a chain of their own clock, so an ECO rewires only D.
     - ``make check-floorplan`` (``spare_chain_ends``); ``make
       check-scan-shift`` on the 1.2 base and on the ECO layout, with the
       chain lengths that include the spares
   * - 27
     - medium
     - Adding spares changes the placement scripts, so make can no longer
       rebuild the signed-off 1.1 database, and the base with spares differs
       from 1.1 in every layer, which a frozen check against the new base
       alone would hide.
     - The base with spares is release 1.2, a change of every layer, signed
       off and frozen before any ECO. The ECO is release 1.3, a change of
       metal and vias against 1.2.
     - ``make signoff`` on the 1.2 base; the ECO's ``frozen`` check against
       the 1.2 base's final layout; ``make eco-layout-diff`` (only the
       touched nets' wires differ) and its bad input, in CI
   * - 28
     - medium
     - The read-data register loads only while the core side performs a
       request, and the kit has no enable flop, so that hold is in its D
       logic. ORing the ``STATUS`` and ``ID`` terms into D without the load
       enable loads bit 8 while a new address waits for its synchronized
       request.
     - Each new term enters as ``D | (load & term)``.
     - The ECO's ``equiv`` and ``rtl`` checks, and the patched bench's read
       of ``ID`` right after a read of another register
   * - 29
     - low
     - A 36 um grid gives 36 points, of which the macros cover about a
       third, so roughly 35 groups and 450 cells did not follow.
     - The count comes from the query of free rows: 25 grid points, 7
       channels and the retire fence, 33 groups of 396 cells.
     - ``make check-floorplan`` (``spare_grid``); the specification's spare
       cell section and the README
   * - 30
     - high
     - The grade's sign-off configuration includes only the locked limits,
       which bound ``clk_core`` at 689.65 ps. A grade whose constraints are
       set back to 680 ps after the limit stage misses at 666.67 ps still
       passes, and no item exists under which to list the miss.
     - The grade's design description gives ``clk_core`` a period and target
       of 666.67 ps, so sign-off's constraint check holds the grade's
       constraints to it. A grade built at any longer period is not release
       1.4.
     - The grade's sign-off (``sdc`` and setup in ``func`` at SS), runs
       grade-signoff-1 (setup missed by 2.6 ps) and grade-signoff-2 (+4.1 ps)
   * - 31
     - medium
     - Sign-off charges the SRAMs their full-rate power at 1.45 GHz, so at
       1.5 GHz the drop near the macros is understated, and scaling by the
       ratio of total power understates it further.
     - Each rail's drop is taken as sign-off's drop times 1.0345, an upper
       bound, and held under 2.4% of the supply by an own check under a key
       of its own (``scaled_drop_VDD``, ``scaled_drop_VSS``), and by the
       grade's goal ``ir_drop_scaled_pct`` on the worse rail.
     - ``make fast-drop`` and its bad input ``make test-fast-drop``; the
       README's figure beside sign-off's drop
   * - 32
     - medium
     - Hold repair with more SLVT cells crowds the lane band, and a report
       blames the outline. A wider outline breaks the locked outline, and
       lane signals on M8 break the layer rule.
     - The outline, pin sides, signal layers and bump pattern are fixed.
       Only macro places inside the outline, the spare grid, the chain order
       and strap widths and pitches may change, each with its report. The
       grade changed none of them.
     - ``make check-floorplan`` on the grade's layout (outline, pin sides,
       macros, routed layers, spare grid, chains) and sign-off's outline
       goal; SLVT share 27.5% in ``make check-layout``
   * - 33
     - medium
     - No routed database is committed, so "the base equals release 1.2"
       has no reference, a grade change to a shared script or to the
       shared ``func`` constraints would change the 1.2 base unseen, and
       the 1.3 ECO's output is compared with nothing.
     - The grade's constraints, settings and scripts are files of its own,
       and a shared script takes a new variable only where its default keeps
       the base. The SHA-256 digests of the 1.2 base's and the 1.3 ECO's
       final netlists and DEFs are committed with the script that writes
       them, and every build of either is compared with them.
     - ``make check-frozen`` and ``make eco-check-frozen`` in CI and in
       ``make signoff``; ``make test-check-frozen`` (one changed line of the
       DEF) in CI
   * - 34
     - high
     - A power goal on the whole virus power (230.7 mW at TT) does not bound
       the logic. Sign-off's SRAM share is the macros' Liberty power at the
       virus activity plus the locked 4 and 2 mW a macro (40 mW in all). A
       reader who takes the SRAMs at 40 mW leaves the logic 190.7 mW and
       finds release 1.4 already under the goal, and any move of the SRAM share would let the logic keep part
       of the 6.7 mW that it spends beyond release 1.3's energy a cycle.
     - The goal is on the logic's share alone, ``power_mw`` less
       ``macro_power_mw``, at most 115.0 mW at TT at 1.5 GHz (121.7 mW in
       release 1.4, run grade-signoff-2, an estimate). The activity is fixed by the function and the stimulus,
       so the SRAM share is 115.7 mW for any layout of the part at
       666.67 ps. Scaling the 40 mW with the clock does not hold, because
       sign-off adds that figure to each macro's Liberty power and only the
       latter scales.
     - The logic power goal of release 1.5's sign-off configuration
       ``mcs-fast-b``, judged by sign-off's ``power`` check, and the table of
       power by group (clock, sequential, combinational, SRAMs) before and
       after in each run record. Release 1.5: 114.3 mW, goal met; the
       groups before and after are in the run record ``fast-b-1``.
   * - 35
     - medium
     - The flow repairs hold under the constraints that it has loaded. With
       ``func`` alone loaded (``scan_en`` held at 0) the scan hops between
       neighbouring flops are never repaired, keep release 1.4's margin and
       miss the +6.0 ps hold goal in ``shift`` at sign-off.
     - Hold repair runs with the ``shift`` constraints as well as the
       ``func`` ones, and every stage's record gives hold in both modes.
       Hold repair frees ``scan_en``, which times every scan hop with the
       functional paths; a second repair under the ``shift`` constraints
       alone cost 41 ps of functional setup and was dropped (run record
       ``fast-b-1``).
     - Sign-off's hold in ``shift`` at every corner on ``mcs-fast-b``, and
       the hold in both modes in the stage records. Release 1.5: +9.8 ps at
       FF in both modes, and ``shift`` equal to ``func`` at every stage.
   * - 36
     - medium
     - A shorter clock tree built to save power lowers the mean insertion
       delay at SS by 20 ps. A parent balanced to release 1.4's 394 ps then
       captures the descriptor stream 20 ps early and loses that much of the
       front end's budget, and the die outputs lose hold at the link
       adapters. The block's own sign-off counts port budgets from its own
       mean and sees neither.
     - The mean insertion delay of ``clk_core`` at SS and at FF stays within
       10 ps of release 1.4's (394 and 240 ps), or the integration notes give
       the new figures as a change that the parent must balance to, and the
       hand-off's timing models carry them.
     - The insertion figures of sign-off's ``clocks`` check against release
       1.4's (394 ps at SS, 240 ps at FF, run grade-signoff-2), and the views
       check of the hand-off's timing models (``make check-views``), and the
       own clock check's ``clk_core_mean`` against release 1.4's means or the
       stated ones, with a bad input. Release 1.5: 369 and 220 ps, 25 and 20
       ps lower, given as a change in the integration notes; the views of
       release 1.5 carry it.
   * - 37
     - medium
     - A scripted ECO on release 1.4's routed database had no ``frozen``
       table, which the requirements ask of every ECO, and on either route,
       rebuild or ECO, nothing compared the macro places, the spare grid or
       the pins with release 1.4's. A rebuild from the floorplan stage could
       move a macro and no check would fail.
     - ``mcs-fast-b`` has a ``frozen`` table whose start is release 1.4's
       final layout. It keeps the ports, pins, pin order and outline, and on
       the ECO route the placement of the cells that the ECO leaves alone.
       The floorplan check compares the macro places and the spare grid with
       release 1.4's.
     - Sign-off's ``frozen`` check on ``mcs-fast-b``, and the floorplan
       check's comparison with release 1.4 (``make fast-b-check-floorplan``)
       with a bad input that moves one macro (``make
       test-fast-b-check-floorplan``). Release 1.5: frozen passed, 18 macros
       in place, spare groups within 0.9 um; the moved macro failed.
   * - 38
     - low
     - The hold goal covered FF alone, while a parent that times the block's
       netlist flat reads hold inside the block 4 to 6 ps worse at SS too.
       A block with +3 ps of hold at SS would pass and the parent would fail.
     - The hold goal is at least +6.0 ps at every corner in both modes. A
       margin beyond 6 ps is not needed, because the 8 ps hold uncertainty of
       the requirements is already the block's own margin, and 6 ps covers
       the parent's loss.
     - Sign-off's hold at SS, TT and FF in ``func`` and ``shift`` on
       ``mcs-fast-b``. Release 1.5: +24.1, +14.2 and +9.8 ps in both modes.
   * - 39
     - high
     - Each ``die<d>_valid`` came from its port register, which the
       synchronous reset clears one edge after the synchronized core reset
       falls. An entry that waited at a ready die then transferred at the
       third core edge after ``rst_core_n`` fell, while the logic behind the
       port was already in reset. The testbench's check of the ports in
       reset began one edge late and did not see it.
     - Every handshake output of a port is low from the cycle in which its
       domain's reset takes effect. ``desc_ready`` and ``reg_ack`` already
       were. Each ``die<d>_valid`` is gated by the synchronized core reset, as
       an ECO on release 1.5's layout (release 1.6).
     - The ``resets`` runs of release 1.6's testbench lower ``rst_core_n``
       while every die streams and require every ``die<d>_valid`` and
       ``desc_ready`` low from the third core edge after the fall until the
       reset ends. On release 1.3's RTL both runs fail for all four dies
       (``make test-reset-eco-bench``). Release 1.6: both pass, in sign-off's
       bench and gate simulation (run reset-eco-signoff-1).
   * - 40
     - medium
     - The power-virus run was presented as reading every queue as often as
       two lanes allow, but the requirement asks that every queue be read in
       every cycle, and nothing measured how often each queue is read.
     - The figure is measured and the requirement is listed as missed in
       ``signoff/pending`` and the README, since the virus run's power window
       reads each queue in half its cycles.
     - ``make virus-queue-reads`` on a build's virus activity, with a bad
       input that holds one die not ready for half the window (``make
       test-virus-queue-reads``). Release 1.6: 50.0% for each die.
