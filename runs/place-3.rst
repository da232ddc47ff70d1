place-3: rebase in three stages
===============================

Two lanes at commit f9064b3, 92,972 cells at synthesis (27,668 um2 with the
macros), core 45,205 um2 at 61.9% utilization, 69.2% after placement.

::

    setup_wns_ps -28.3
    setup_tns_ps -6211.2
    -28.3 g_lane[1]...normal_current[182] -> g_lane[1]...product[291]
    -21.8 u_rebase.product[365]           -> u_rebase.plane_set[7].stored[596]

.. table:: Placed setup slack in func at SS

   ========  ========  =========  ==============
   Run       Lanes     WNS (ps)   TNS (ps)
   ========  ========  =========  ==============
   place-1   4         -170.7     -250,098
   place-2   2         -135.7     -231,035
   place-3   2         -28.3      -6,211
   ========  ========  =========  ==============

Placed timing is within the 35 ps aim for this stage. The remaining paths are
the lanes' first product stage and the rebase's limit stage. SLVT cells are
12.1% of all cells. Not run: clock tree, routing, hold, parasitics.
