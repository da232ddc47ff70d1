flow-3: clock trunk and balanced region trees
=============================================

The core clock now runs from the north-centre pin down to a trunk 56 um above
the south edge and along an H-tree of equal paths to eight region taps, one
above and one below the trunk in each 108 um column. The tree builder builds
only the listed nets: each region's free-running flops and each clock gate's
registers. The 32 clock gates were copied for every region that holds at least
32 of their registers and halved down to at most 96 registers a copy, which
gave 209 gates. The copies of each half are driven from the trunk's half
buffer. A balancing step then put 1,178 small buffers in chains ahead of the
early groups at SS, until all 216 group means lay within 7 ps of the latest::

    Clock gates: 32, split into 209 by region
    Balance round 0: 216 groups, flop arrival 337.4 to 475.6 ps, group means 338.0 to 474.8 ps, 215 early
    Balance round 3: 216 groups, flop arrival 466.8 to 489.4 ps, group means 467.9 to 474.8 ps, 0 early

The first try named each new buffer and its net alike, and the extracted
parasitics of those nets were not annotated; the own clock check failed on
them (``clock_parasitics``), and the names were changed.

.. table:: Routed layout, own clock check on extracted wires, and routed timing

   ==============================  ==============  ==============
   Figure                          flow-2          flow-3
   ==============================  ==============  ==============
   Core skew at SS                 64.6 ps         31.2 ps
   Core skew at FF                 51.4 ps         27.1 ps
   Port registers from the mean    18.1 ps         13.8 ps
   Mean flop arrival at SS         (not kept)      446.1 ps
   SRAM clock pins from the mean   (not kept)      +35 to +51 ps
   Setup WNS, func SS (ECO)        -127.0 ps       -130.8 ps
   Setup TNS, func SS (ECO)        -69.7 ns        -92.8 ns
   Utilization after the ECO       70.7%           72%
   ==============================  ==============  ==============

Skew is now well within the 60 ps limit, but setup got worse. The groups
diverge right after the trunk's root, so the 5% derates apply to about 400 ps
of each side, and the clock no longer gives the rebase unit's limit stage the
accidental slack of the old tree. The equivalence check found no relation
between the registers of this netlist (exit 2 after 983 s), because it pairs
registers through their clock gates; the copies are now merged into their
originals before the check (see ``tools/README.rst``), and the final netlist
is then proved equivalent. The flow at commit b25bcf3 rebuilt the same
final DEF byte for byte.

The whole sign-off ran on this layout as signoff-3 and failed on static drop
(2.72% on VSS, against 2.4%) at the clock tree roots of die queue gates in the
channels between the banks, with setup at -128.1 ps and clock power at
35.4 mW of 203.4 mW. flow-4 takes this up.
