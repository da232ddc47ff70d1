synthesis-effort: synthesis settings against setup
===================================================

Routed setup in ``func`` at SS missed by about 127 ps, and synthesis itself
reported that its layout estimate misses the clock by 74 ps. Eleven settings of
the synthesis script were taken to placement, five of them through routing and
the timing ECO, with the clock tree of flow-2. These runs used 4 layout threads
in a separate work tree; the unchanged script rebuilt there to the same
figures as at 8 threads (-149.0 ps after the tree, -127.0 ps routed).

.. table:: Placed and routed setup in func at SS (ps), one seed each unless named

   ==================================  ========  ========  =========  ==========  ===============
   Setting                             Cells     Placed    Tree       ECO WNS     ECO TNS
   ==================================  ========  ========  =========  ==========  ===============
   As before                           92,972    -114.2    -149.0     -127.0      -69,653
   Rebuild adders and products         92,972    -114.2
   High effort                         92,844    -37.0     -99.1      -258.2      -165,134
   High effort, second seed            92,600    -13.3     -54.2      failed      hold buffers
   Maximum effort                      92,320    -30.3     -65.5      -114.5      -58,168
   High effort, 5% synthesis derate    91,571    -36.7     -74.3      -68.1       -17,314
   Same, second seed                   92,270    -53.6
   High effort, 10% derate             92,090    -52.1
   Full adder cells barred             107,562   -76.3
   ==================================  ========  ========  =========  ==========  ===============

Rebuilding adders gave the same netlist, byte for byte, because the hand-written carry-save trees
end in registered redundant rows, so there is no single sum to read back.
Barring the full adder cells closed the carry-save stages at placement but
added 15,000 cells and made the limit stage worse. Placed slack did not
predict routed slack: high effort alone placed at -37 ps and routed at
-258 ps, and with a second seed its routing stopped when hold repair reached
its buffer limit. High effort with a 5% synthesis derate was chosen (it routed best,
and its final netlist passed equivalence); with one routed seed, how much of
its gain is the setting and how much the draw is not known.

Not run: the derate setting on more seeds through routing, and the other
effort options of the synthesis tool. See flow-4 for the setting with the
clock trunk.
