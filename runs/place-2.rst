place-2: two lanes
==================

The same flow at two lanes (92,168 cells at synthesis) at commit 3127cdb, with
edits to the lane and rebase units that were not yet committed.

::

    setup_wns_ps -135.7
    -135.7 g_lane[1]...product[284]  -> g_lane[1]...negative_side[1]
    -129.3 die0_ready                -> g_die[0].u_die_queue.level[9]
    -121.0 u_rebase.product[406]     -> u_rebase.plane_set[6].stored[579]

Besides the lane and rebase stages, each die's ready input reached the queue
level and read pointer through the transfer select, after a 340 ps input
budget and a wide fan-out. The read pointer and level now follow the
registered transfer one cycle later, which only delays credits. The rebase was
pipelined to three stages a plane and the lane's product stage was retimed.
