spare-base: release 1.2, the base layout with spare cells
=========================================================

Release 1.2 rebuilds the layout of release 1.1 with 33 groups of spare cells
(396 cells), placed after global placement and before the scan chains and
the clock tree (see the specification's spare cell section). The RTL is
unchanged, but every layer of the layout differs from 1.1, since placement,
the tree and routing all moved around the new cells.

Runs
----

- flow-11 (build b12, commit 2cb13a9): the first build with spares. The
  query found 25 grid points on free rows, 7 pin channels without one and
  the retire fence, so 33 groups. Setup +1.1 ps and hold +7.3 ps by the
  flow's own extraction, 12 overflow gcells.
- signoff-10 (make signoff from a clean checkout of 73fa14b, same layout):
  SIGNOFF FAIL on one item, ``electrical`` ``port_buffers``: ``desc_data[103]``
  met logic with no buffer between. Placement's port buffering reported
  572 input buffers for 585 used input ports; of the other 13, three
  (``desc_data[103]``, ``[265]`` and ``[274]``) met logic in the placed
  design and ten a repair buffer, and routing's hold repair put a hold
  buffer on all but ``desc_data[103]``. In 1.1 that port had ended on a hold
  buffer alone, by chance. Every other check, and every own check, passed.
- A trial that kept every port buffer from placement on (dont_touch) moved
  the repair's course and ended at -9.8 ps of setup at SS. It was not kept.
- flow-12 (build b12c, commit 3b32025): the timing ECO now buffers each port
  that meets logic after its last repair round, beside the port's pin, and
  routes only those nets again. Two ports were buffered (``desc_data[103]``
  and ``desc_data[203]``). The stages up to routing are unchanged (the routed
  DEF is identical to flow-11's).
- signoff-11 (make signoff with ``--record`` from a clean checkout of 4c2d303,
  whose layout is flow-12's byte for byte): SIGNOFF PASS, and every own check
  passed but the listed overflow. Its figures were committed as b840922.
- release-1.2: ``signoff run signoff/mcs.toml --release`` in the same
  checkout at b840922: SIGNOFF PASS, 29 checks, every figure within its
  record. ``make handoff`` then built the views from that layout.

Release 1.1 against release 1.2
-------------------------------

Figures are sign-off's unless marked as the project's own checks. Power and
IR rest on the SRAMs' typical-only views and are estimates.

.. table:: Releases 1.1 (run signoff-9) and 1.2 (run signoff-11)

   ====================================  ===================  ===================
   Figure                                1.1                  1.2
   ====================================  ===================  ===================
   Setup, ``func``, SS / TT / FF         +4.3 / +101.3 /      +7.9 / +98.8 /
                                         +147.5 ps            +143.8 ps
   Setup, ``shift``, SS                  +89.6 ps             +73.7 ps
   Hold, ``func`` SS / TT / FF           +7.2 ps at FF        +21.1 / +12.3 /
                                                              +7.2 ps
   Clock skew, ``clk_core``, SS          46.5 ps              43.2 ps
   Skew over flops and SRAMs (own), SS   46.9 ps              51.7 ps
   Port registers from the mean, SS      18.3 ps              15.8 ps
   Static drop, VDD                      2.21% (15.5 mV)      2.10% (14.7 mV)
   Static drop, VSS                      2.08% (14.6 mV)      2.12% (14.8 mV)
   Virus power at TT                     222.8 mW             224.2 mW
   Global-route overflow (own)           11 gcells            12 gcells
   Utilization, routed                   70.6%                70.8%
   Placed cells                          117,907              117,692 and 396
                                                              spares
   SLVT share (own)                      19.1%                22.2%
   ====================================  ===================  ===================

The spares cost no margin that the limits count: setup at SS gained 3.6 ps,
hold at FF is unchanged, and the drop stays under 2.4% on both rails. The
worst VDD point is a clock buffer of region 0 at (63.3, 16.7) um and the
worst VSS point a clock buffer at (405.3, 10.0) um, over the die 3 banks.
The own skew figure over flops and SRAM clock pins rose by 4.8 ps (earliest
``u_rebase.plane_set[7].stored[9]``, latest the clock pin of die 0's bank
2), within the 60 ps limit. The SLVT share rose by 3 points as the repair's
course moved; the limit is 35%.

Spares
------

The project's spare check (``make check-floorplan``) passed on the final
layout of signoff-11: 33 points and 33 groups, each group's mix, every gate
input and flop D on its group's tie, gate outputs open, gates and ties
dont_touch and flops not, group 3 (54.1, 54.0) um beside the register
bridge on ``clk_reg`` and the other 32 flops on ``clk_core``, and every
flop at the end of a chain of its clock. The scan shift passed through all
16 chains, now 17,878 flops. Its bad input (one group removed and one fault
in each of five others) fails all six verdicts.
