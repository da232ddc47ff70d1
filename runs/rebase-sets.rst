rebase-sets: the plane sets written from registers
==================================================

The worst class of signoff-4 ran from the rebase unit's product registers
through the limit stage (the 50-bit sum, the shift by the group's scale and
the saturation) straight into ``plane_set[*].stored`` for planes 4 to 7, and
into the unit's own ``limited_first``. The flow's extraction of the same
layout, rebuilt from commit 257607e (build ``base``), gave::

    u_rebase.plane_set[2].stored  from u_rebase.product[354]  slack -121.5 ps
        clock -71.5, logic 437.7, buffers 94.5, wires 119.4 ps, 248 um
    u_rebase.limited_first        from u_rebase.product[354]  slack -106.8 ps

The path into the sets was both deep and long: the sets of both lanes lie
over the whole block (10% to 90% of their registers between x 70 and 374 um).

The rebase unit is on the latency path. A group header transfers at edge 0,
the set is complete after edge 5, the feeder issues the first meshlet at edge
6 and the lane loads planes 4 to 7 at that edge, and the latency has no spare
cycle. An added stage before ``set_done`` would therefore break the latency
requirement. Planes 4 to 7 now load a register of their own,
``limited_second``, at the edge at which the rest of the set is written, and
are written into the set one edge later. In the one cycle in between, a read
of that set takes planes 4 to 7 from the register (the select is
``set_done`` and a registered index, both registers). Two assertions in the
unit check that the second write always follows the first by one edge and
that a read in between gets the register's values. With the bypass forced off
in a scratch copy, every bench run failed on the second assertion.

.. table:: Setup in func at SS on the flow's extraction after the ECO (ps)

   ==============================  ============  ============
   Class                           base          flow-5
   ==============================  ============  ============
   Into the plane sets             -121.5        +68.3
   Into the held limits            -106.8        +18.0
   Rebase low digits               -36.2         +11.8
   Rebase high digits              +1.1          +12.5
   Draw header into the rebase     +47.5         +47.4
   ==============================  ============  ============

flow-5 is the layout with this change, the descriptor skid, the retire fence,
the macro spacing and the clock tree allowance together (see ``runs.csv``).
The write into the sets is now a register transfer with 68 ps to spare, so the
sets need no placement region. Both lanes still spread over the block, and the
sets follow them. The limit stage into the held limits is logic depth and
remains the unit's tightest stage. Synthesis reports it at -37.8 ps against its
layout estimate, and the latency bench run gives 47 of 48 cycles for a full
group (48 of 48 after a draw header), as before. The change adds 125
registers.
