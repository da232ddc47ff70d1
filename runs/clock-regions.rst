clock-regions: shared clock paths down to the region taps
=========================================================

In flow-4 the trunk's groups diverged right after its root: the clock gates
of every region hung on the trunk's half buffers, so a path between a gated
register and a free one shared only the root, and the 5% derates acted on
about 400 ps of insertion on each side. The SRAM clock pins arrived 27 to
51 ps after the flop mean at SS, and the project's skew figure counted flops
only.

The root now drives the two half buffers and each half its four region taps.
The tree builder builds each region's tree of free flops under its tap, and
the region's clock gates and one buffer for each SRAM are joined to the tap's
net, so every register of a region shares the clock down to its tap. The
balancing step works inside each region first and then pads each region as a
whole ahead of its tap. SRAM buffers stand just above the bank rows and no
clock buffer stands in a bank pin channel. The skew check counts every sink
of ``clk_core``, SRAM clock pins included. A case that delays one bank's
clock pin by eight buffers (``tests/cases/delay_sram_clock_pin.tcl``) must make
it fail and name that bank, and it did. On the unchanged flow-4 layout the
new check fails at 67.8 ps.

The figures below compare the same placement (flow-4's, rebuilt) with the old
and the new tree, routed and extracted, then the closure layout flow-8.

.. table:: Clock figures at SS unless marked

   ===========================================  ==============  ==============  ==============
   Figure                                       Old tree        New tree        flow-8
   ===========================================  ==============  ==============  ==============
   Mean flop arrival, SS / FF                   419.0 / 248.4   377.9 / 224.7   393.2 / 235.9
   Skew over flops and SRAM pins, SS / FF       67.8 / 40.8     38.2 / 27.0     43.5 / 31.7
   SRAM pins from the flop mean, SS             +27 to +51      +1 to +14
   Port registers, worst from the mean, SS      -13.8           +12.8           +18.2
   Clock buffers / delay buffers                2,095 / 544     1,801 / 257
   Clock buffers in bank pin channels           101             0
   ===========================================  ==============  ==============  ==============

For the five worst setup paths of that placement (the rebase unit's product
registers into the plane sets), the launch and capture latencies fell by
about 45 ps each (launch 465 to 413 ps, capture 374 to 331 ps), but the
common-path credit stayed at 11 ps, because those paths run between regions
and share only the root in either tree. Of the 1,000 worst routed paths, 15
shared the clock down to a region tap (about 32 ps of credit) and 885 only the
root. What the tree gave those paths is the lower insertion, about 5% of
45 ps on each side. The paths between regions were mended where they arose,
in the rebase unit (``rebase-sets``).

Not measured here: the tree's own effect on the routed slack apart from
run-to-run variation (an earlier version of the new tree on the same placement
routed to -74.1 ps, the final one to -110.1 ps, both before the RTL changes).
