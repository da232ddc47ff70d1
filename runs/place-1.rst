place-1: first placement at four lanes
======================================

The trial netlist at four lanes (122,262 cells) was taken through floorplan,
taps, power grid, scan flop swap and placement at commit 7086fbd. Placement
added buffers and one tie cell for each scan input, to 157,498 cells.

Placed timing in ``func`` at SS with 5% derates and 20 ps uncertainty, ideal
clocks::

    setup_wns_ps -170.7
    setup_tns_ps -250098.3
    -170.7 u_rebase.origin[50]          -> u_rebase.product[33]
    -160.7 g_lane[1]...product[258]     -> g_lane[1]...negative_side[0]

The rebase unit's 16 by 32 bit products and the lanes' plane sums did not fit
one cycle. The size, 44% over the plan, also set the lane count to 2 (see the
trial synthesis record). Not run: clock tree, routing, hold.
