Mullein-MCS design review
=========================

The plan was read against the requirements, with concrete cases worked through
it. A second reading of the plan found five more cases (rows 11 to 15). Each
fault below is fixed in the specification. The last column names what shows
that the fix holds at release 1.0. A testbench run (``+test=NAME``) ran in the
release sign-off run (release-1.0) on the RTL and on the synthesized and final
netlists. A ``make`` target runs in CI, and a run record is under ``runs/``.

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
     - release-1.0: ``ir`` at the virus power; records ``ir-channels`` and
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
