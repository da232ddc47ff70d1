tree-allowance: placement judged against the clock tree's cost
==============================================================

Placement runs on ideal clocks, so the derates and the spread of arrivals
that the tree brings were missing from what it judged. In build ``base``
(flow-4 rebuilt) placement reported -36.7 ps and the routed design -121.5 ps,
a gap of 85 ps. Of the 20 worst routed register paths, the clock term (the
capture latency less the launch latency, less the common-path credit) averaged
-38 ps in flow-5, and ranged from -36 to -80 ps in ``base``.

The stages before the tree now add 50 ps to the constraints' setup
uncertainty of 20 ps. The derivation is in the specification's clock section:
the derates on about 350 ps of insertion below the shared root on each side of
a path between regions (35 ps), and about 15 ps of arrival spread on a typical
path, rounded to 50 ps. The value is a flow setting, and the flow reads the
constraints' own uncertainty from the constraints file, which is unchanged.

.. table:: Setup in func at SS (ps), placement against routing

   ============  ============================  ================  ===========
   Run           Placed (stage's own view)     Routed, before    After ECO
                                               the ECO
   ============  ============================  ================  ===========
   base          -36.7 (no allowance)          -121.4            -121.5
   flow-5        +13.3 (50 ps allowance)       -4.6              -3.6
   flow-7        -25.2 (50 ps allowance)       -26.8             -28.4
   flow-8        -9.9 (50 ps allowance)        -26.7             -5.9
   ============  ============================  ================  ===========

With the allowance, what placement reports lies within about 20 ps of the
routed result, against 85 ps before. The allowance costs area: placement
upsized and buffered for the larger target (cells at placement 105,255 to
106,192 in the closure runs, 104,703 in ``base``).
