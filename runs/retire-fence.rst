retire-fence: the retire unit in the middle of the south edge
=============================================================

The floorplan keeps the middle 80 um of the south edge for the retire unit,
but placement put its registers at the west end (x 14 to 33 um), beside the
register block, and the lane feeder beside them (x 35 to 50 um). The retire
unit gathers write pointers and credits from all four die queues, and the die
ports' control was drawn toward it. In the flow's extraction of build ``base``
(commit 257607e)::

    g_die[3].u_die_queue.head_pointer[7]  from die3_ready  slack -23.3 ps
        clock -59.4, wires 76.5 ps, 309 um from the pin
    u_retire.release_pointer[38]  from u_csr.credit[24]   slack -9.7 ps
    u_retire.release_pointer[43]  from u_retire.held[1]   slack -7.1 ps

The floorplan now fences the unit's registers, and the logic whose every load
lies in the unit, into a box 40 um wide on the south edge at the middle of the
retire area, sized for those cells at half density (1,718 cells, 252.5 um2,
in 40.0 x 12.7 um). The scan flop swap keeps each new flop in its
predecessor's fence. With the fence the retire registers lie between x 205
and 230 um, and the lane feeder followed them to x 179 to 202 um.

.. table:: Setup in func at SS on the flow's extraction after the ECO (ps)

   ====================================  ============  ============
   Class                                 base          flow-5
   ====================================  ============  ============
   Die ready inputs, worst               -23.3         +3.4
   Into the retire unit                  -9.7          +13.5
   Retire decision (from its registers)  -7.1          +13.5
   ====================================  ============  ============

The floorplan's plan for the retire unit holds, so the specification's
floorplan is unchanged apart from naming the fence.
