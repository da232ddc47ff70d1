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
delay, which is 420 ps for ``clk_core`` at SS in the routed block (312 ps at
TT and 251 ps at FF, run signoff-4, an estimate while the block's setup
timing is open). The registers of the descriptor and die ports lie within
14 ps of that mean.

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

Resets
------

Both resets are asynchronous at the pins and synchronized inside. Hold
``rst_core_n`` low for at least 50 ns and ``rst_reg_n`` for at least 40 ns,
with both clocks running.

Power
-----

The block expects bumps at a 50 um pitch over its whole outline, centred on
it, alternating VDD and VSS, landing on its M9 straps.
