Mullein-MCS design review
=========================

The plan was reviewed against the requirements by reviewers who had no part in
it and who worked concrete cases through it by reading. A second reading of
the plan found five more cases. Each fault below is fixed in the
specification, and the last column names the testbench run (``+test=NAME``)
or flow run that shows the fix holds.

.. table:: Faults and their fixes

   ====  ========  ====================================  ====================================  =====================
   Row   Severity  Failing case                          Fix                                   Covered by
   ====  ========  ====================================  ====================================  =====================
   1     high      Every meshlet survives to all four    The feeder reserves each group's      ``allsurvive``
                   dies with ports always ready. Each    count in every die queue before the
                   die gets two entries a cycle and      group starts, and the compactor
                   sends one, so group 65 overwrites     returns the unused part. Lanes and
                   unsent entries.                       compactor never stall once started.
   2     high      One-group draws back to back cost a   A two-beat skid, from which header    ``drawpergroup``
                   buffer write slot each group (17      beats leave without a buffer slot.
                   cycles a group).
   3     high      Five lanes would need 2.5 meshlets a  The lane count is set within 2 to 4.  trial synthesis
                   cycle, which the single-port buffer                                         record in runs/
                   and the die ports cannot carry.
   4     medium    With the lanes stalled, headers had   The rebase unit rebases on arrival    ``fill``
                   room for about two groups, and a      into eight plane sets. A draw header
                   draw header could overwrite planes    waits until the previous group's
                   still being read.                     rebase is done.
   5     high      A core reset between the core's       The crossing's holding registers      ``regreset``,
                   acknowledge and the register side's   have no reset, each side loads its    ``resets``
                   capture gives mixed read data.        own only while idle, and a new
                                                         request waits for the acknowledge
                                                         to be low.
   6     high      A die port's output register behind   A clock gate only saves power. Load   ``readylow``,
                   a gate enabled by ready is never      enables stay in the D path, and each  ``virus``
                   reset while ready is held low.        gate's enable includes reset and a
                                                         force-open bit.
   7     high      A reset in mid-group shifts every     The input stage tracks the open       ``malformed``
                   later group's planes, and counts of   group, drops orphan beats, closes a
                   0 or above 32 stall retire.           group on a new header, rejects bad
                                                         counts and waits for a draw header.
   8     medium    A lowered credit register leaves a    Credits are the register less the     ``credits``
                   die with more outstanding entries     entries released and unsent, as a
                   than it allows.                       signed count.
   9     medium    A port register at SS, timed against  Port budgets count from the mean      sign-off timing,
                   the ideal clock at the pin, misses    clock arrival, and port registers     port skew report
                   the 340 ps output budget.             are clocked within 30 ps of it.
   10    medium    Virus power near the IR limit with    Dense M8 and M9 meshes over the       sign-off ir,
                   M8 straps only under bump rows.       whole outline, sized from the first   hot-spot record
                                                         virus power figure.
   11    high      Wholly culled groups behind a         The retire table holds eight groups,  ``credits``
                   waiting group fill any retire table,  and the feeder starts a group only
                   because only queue space limits       when fewer than eight are started
                   group starts.                         and unreleased.
   12    high      A ninth group header overwrites the   A group header waits in the skid      ``fill``
                   plane set of a group that has not     until a plane set is free. A set is
                   started.                              freed only after the group's last
                                                         slot is issued.
   13    high      A group closed early has no last      The input stage sends a close marker  ``malformed``
                   meshlet, so retire waits for ever.    through the buffer, and the feeder
                                                         issues it as an empty slot that
                                                         ends the group.
   14    medium    Whether a rejected header or a draw   Every header beat, valid or not,      ``malformed``
                   header closes an open group is not    closes the open group. Descriptors
                   defined.                              are dropped until a valid group
                                                         header, and everything until a
                                                         complete draw header.
   15    medium    A short core reset lets the core      The minimum length of ``rst_core_n``  ``regreset``
                   reload read data while the register   is five ``clk_reg`` cycles (50 ns).
                   side captures it.
   ====  ========  ====================================  ====================================  =====================
