Trial synthesis and lane count
==============================

The first synthesis of the whole RTL was run at four lanes, as planned, with
the project's synthesis script (SS libraries of three flavours, registers
kept). The same RTL was then built at two lanes once the lane feeder and
compactor took the lane count as a parameter.

.. table:: Cell counts

   =====  =======  ==========  ==============================================
   Lanes  Cells    Area (um2)  Source
   =====  =======  ==========  ==============================================
   4      122,262  31,784      first synthesis, commit 7086fbd
   4      119,367              the parameterized RTL, same script
   3      106,000              estimate, halfway between 2 and 4, not built
   2      92,168   27,565      the parameterized RTL, same script
   =====  =======  ==========  ==============================================

Each lane takes about 13,600 cells. The rebase unit takes about 44,000: its
eight plane sets hold 5,880 bits with their load multiplexers, the lanes read
them through a 735-bit eight-way multiplexer, and twelve 16 by 32 bit
multipliers rebase four planes a cycle to meet the latency budget. The plan's
figure of 6,000 cells for the plane sets was far too low.

Two lanes come nearest the planned 85,000 cells (8% over), so ``LANES`` is 2.
Three lanes are not built, because the two-phase issue needs an even lane
count. The block then culls one meshlet per cycle, and the testbench measures
0.5 meshlets per lane per cycle in the power-virus run.
