virus-power: the virus run against the other sustained runs
=============================================================

The requirements ask that the power-virus run draw the most current of any
workload. Sign-off's power check was run on one routed layout under the
virus run and under each other sustained run of the bench, one at a time,
each into its own output folder::

    signoff run signoff/mcs.toml --only power -D build=BUILD --out OUT/virus
    signoff run VARIANT.toml --only power -D build=BUILD --out OUT/NAME

Each variant is a copy of ``signoff/mcs.toml`` that differs only in the
``[power]`` table: the run's name as ``workload`` and a window as ``from_ns``
and ``to_ns`` in nanoseconds. The variants were not committed. Every check
simulated the same final netlist, extracted the same TT parasitics from the
same layout and clocked the core at the SDC's period.

Virus of release 1.1
--------------------

The virus of commit a89f0eb sends a new draw before every group of eight
meshlets, each draw the complement of the one before, with the operands that
the specification's power-virus section derives. The layout is flow-10 as
``make`` rebuilds it from the sources of commit 3b0fcb5, whose layout inputs
are those of e075ca7. Its flow check gave flow-10's figures (setup +0.6 ps
at SS, hold +7.3 ps at FF, 11 gcells over), and each of the six other runs,
measured before and after the rebuild, gave the same power to the last digit.

The runs latency, malformed, registers and resets are short or idle for most
of their length, so they were not measured. Each other run was given the
window of its longest steady phase, the same windows as for release 1.0
below. Their sequences did not change.

.. table:: Power of the final netlist at TT (estimates, typical-only SRAM views)

   ===========  ====================================  =================  ======  =======  ===========  =============  ======
   Run          Window (groups, first entry)          Window (ns)        Total   Clock    Sequential   Combinational  SRAMs
                                                                         (mW)    (mW)     (mW)         (mW)           (mW)
   ===========  ====================================  =================  ======  =======  ===========  =============  ======
   virus        80 to 400 at die 0                    814.5 to 2580.9    222.8   25.1     40.5         44.3           113.0
   random 2     20 to 240, any die                    303.3 to 1517.7    178.1   12.9     23.1         29.5           112.6
   random 1     20 to 240, any die                    303.3 to 1517.7    177.9   12.9     23.0         29.4           112.6
   stall        0 to 29, any die                      1003.6 to 1456.9   166.2   11.7     19.9         22.0           112.7
   fill         10 to 70 at die 0, every port ready   431.6 to 1756.4    158.5   12.4     18.9         14.3           112.9
   throughput   8 to 40 at die 0                      383.3 to 1089.9    158.3   11.5     18.6         15.6           112.6
   credits      46 to 105, any die                    3465.5 to 7415.1   155.6   11.6     17.6         13.8           112.6
   ===========  ====================================  =================  ======  =======  ===========  =============  ======

The virus leads by 44.7 mW (25%), and by half as much again in combinational
power as the random draws (44.3 against 29.5 mW). Logic power per tile, without
the macros, comes from ``scripts/tile_power.py`` on each check's
``power/instances.tsv`` and the final DEF::

    tile_power: run virus: 109.82 mW in logic, 72.98 mW in excluded cells
    tile_power: run random2: 65.42 mW in logic, 72.63 mW in excluded cells
    tile_power: tiles of 54 um in which another run leads virus: 0 of 16
    tile_power: tiles of 27 um in which another run leads virus: 2 of 63
    tile_power:   x 324 to 351 um, y 0 to 27 um: fill 0.078 mW against 0.044 mW (+78.2%), ...
    tile_power:   x 216 to 243 um, y 81 to 108 um: credits 0.124 mW against 0.123 mW (+0.5%), ...

The hottest tile of every run is the virus's: 13.4 mW at 54 um (random 7.7 mW)
and 4.2 mW at 27 um (random 3.2 mW), both at x 54 um, y 54 um, over the lanes.

.. table:: Tiles of 27 um that another run leads

   ======================  =======  =========  ==========  =========================================
   Tile                    Run      Run (mW)   Virus (mW)  Cause
   ======================  =======  =========  ==========  =========================================
   x 324-351, y 0-27 um    fill     0.078      0.044       queue bank of die 3 under the tile, whose
                                                           input buffers switch with the queue's
                                                           write rate
   x 216-243, y 81-108 um  credits  0.124      0.123       input stage registers and buffers under
                                                           the descriptor buffer's west macro
   ======================  =======  =========  ==========  =========================================

Both tiles lie almost wholly under macros and hold the least logic power of
the block. In the first, the cells that draw the excess are the buffers on the
write data, address and enable of a die 3 queue bank. The fill run sends every
meshlet to every die, so each queue is written once a cycle. The requirements
fix the virus's survivor rate at one half, so its queues are written in half
the cycles, and the virus inverts every data bit at each write where the fill
run's random data change half of them. In the second, the credits run holds
the stream against full queues and offers a beat in every cycle, while the
virus stream carries five beats every eight cycles, as many as the lanes'
throughput lets it take (see the specification's power-virus section: a second
draw before each group drops the throughput to 0.39). The excess is 1 uW.

The drop of both runs was computed by sign-off's IR check, with the run's
variant and its own output folder (``--only ir``), and the virus's by the
same check on the same layout:

.. table:: Static drop at each run's own power (estimates)

   =======  ==========  ================================  ================================  ===============
   Run      Power (mW)  VDD                               VSS                               At 1.25 times
   =======  ==========  ================================  ================================  ===============
   virus    222.8       2.21% (15.5 mV), clock buffer of  2.08% (14.6 mV), die 0 bank 0     2.76%, 2.60%
                        region 0 at (63.3, 23.8)          at (9.7, 22.2)
   fill     158.5       1.86% (13.0 mV), same point       1.89% (13.2 mV), die 3 bank 3     2.32%, 2.36%
                                                          at (422.0, 22.2)
   credits  155.6       1.64% (11.5 mV), same point       1.83% (12.8 mV), die 3 bank 3     2.05%, 2.29%
   =======  ==========  ================================  ================================  ===============

The block's drop figure is therefore the virus's: 2.21% on VDD and 2.08% on
VSS, 2.76% and 2.60% at 1.25 times its power against 3%. Neither rail passes
2.4% at the virus power, so the grid and the clock tree were not changed.
Against release 1.0's virus (193.3 mW) the worst VDD point is the same
clock buffer, at 15.5 mV instead of 14.3 mV. The worst VSS point moved from
die 3's bank 3 at the east end (14.0 mV then, 14.4 mV now) to die 0's bank 0
at the west end (13.9 mV then, 14.6 mV now). Both are the corner banks
of the south edge, at the rows' ends between bumps. The whole sign-off run
signoff-9, on the layout that a clean checkout of a89f0eb builds (equal to
this one byte for byte), gave the same figures: 222.8 mW, 2.21% on VDD and
2.08% on VSS. Its drop maps are in ``doc/images`` (``drop-vdd.png``,
``drop-vss.png``)::

    pass drop/VDD: 2.2081 % (at most 2.4), 15.5 mV at clkbuf_2_2__f_clknet_region_0 (63.342, 23.76)
    pass drop/VSS: 2.082 % (at most 2.4), 14.6 mV at g_die[0].u_die_queue.g_bank[0].u_bank.u_macro (9.71, 22.176)

Under the VDD point lies the level-2 clock buffer of region 0 with a leaf
buffer of one of its gated trees, beside a VSS bump and about 47 um from the
nearest VDD bump (the lower row's bumps at x 16 and 116 um). Under the VSS
point lies the pin edge of die 0's first queue bank at the block's south-west
corner, where the corner bump is VDD and the nearest VSS bumps are about
57 um away.

Trials on the way
~~~~~~~~~~~~~~~~~

Three states of the bench, none of them committed, were measured on the same
layout before the one above:

.. table:: Virus trials (power at TT, estimates)

   ==========================================  ======  =============  ============  ============
   Virus                                       Total   Combinational  54 um tiles   27 um tiles
                                               (mW)    (mW)           led by other  led by other
   ==========================================  ======  =============  ============  ============
   One draw before each group of 32            212.0   34.9           3 of 16       14 of 63
   Groups of 8, one more draw every eighth     222.6   not kept       0 of 16       2 of 63
   As above, index inverted in odd groups      222.8   44.3           0 of 16       2 of 63
   ==========================================  ======  =============  ============  ============

In the first, the random runs still led over the rebase unit (up to 8.9% at
54 um). The cells that led were buffers that the virus hardly switched: each
plane set was written with the same draw every time (eight sets, two draws),
and the random run rewrites a set every eight cycles where the virus did so
every 32. Groups of eight and one more draw before every eighth group fixed
both. The last step inverts the index in odd groups, because a queue bank
takes every fourth entry and with the index inverted in odd slots alone each
bank wrote the same index every time (the fill tile rose from 0.040 to
0.044 mW). Two draws before every group were tried for the stream's spare
beats and lost throughput (0.39 meshlets per lane per cycle), and groups of
four lost it too (0.27).

Release 1.1
~~~~~~~~~~~

Sign-off refuses ``--record`` with ``--release``, so in the clean checkout of
signoff-9 the moved figures were recorded by ``--only bench,power --record``
(commit f5cf00d), and the release run followed::

    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS mcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Activity target
---------------

``make virus-activity`` passed on the same layout::

    virus_gates: window 1766.400 ns, clk_core toggled 5120 times for 2561.3 cycles
    virus_gates: PASS every one of 125 clock gates open in every cycle of the window
    saif_pins: 126778 nets, 117925 cells, 456584 of 456584 cell pins (100.0%) given their net's activity

``make test-virus-activity`` passed: the gate check refused the throughput
run's window, with 96 of 125 gates closed in part of it.

Bench assertions
----------------

Each assertion of the virus run was seen to fail once, in a scratch copy of
the sources that was then deleted, with the bench run by the simulator
(``poppy sim``, seed 1) on the RTL. With the unchanged sources all twelve bench
runs passed in the same simulator, and sign-off's lock, design and bench
checks passed.

.. table:: Bad inputs of the virus run's assertions

   ==========================================================  ==================================================================
   Change in the scratch copy                                  Failure
   ==========================================================  ==================================================================
   Bit 40 of every virus descriptor held low                   descriptor 0 of descriptor beat 1 keeps sphere and cone bits ...0100
   Draw 1 keeps draw 0's camera and draw ID                    draw beat 1 keeps bits ...ffffff000... of the draw before
   No draw before group 5                                      group header without a new draw before it
   Draw 1 inverts the frustum normals but not their distances  the kept descriptor does not split as planned under draw 1
   Cone-inverted class made back-facing after the model check  virus survivors 960, planned 1920
   ``CTRL`` written as ``0x7F``, the bench's reads expecting   group 0 has 0 survivors for die 3 and sent 0 there, 4 planned
   it (die 3 disabled)
   ``CTRL`` written as ``0x7F``                                CTRL at the start of the virus window reads 0000007f
   ``CTRL`` written as ``0xF7`` (``gate_open`` clear)          CTRL at the start of the virus window reads 000000f7
   Die queue port skips a cycle before address 7 mod 16 (RTL)  die 0 holds released entries of group 1 but sends none
   Die 2 ready in 99% of cycles                                die 2 not ready
   Lane clock gate without ``gate_open`` (RTL)                 not caught: the bench passes
   ==========================================================  ==================================================================

The last row is expected. A clock gate only saves power and the bench sees
only the ports, so it reads the force-open bit and relies on every gate's
enable including it. The gate check of ``make virus-activity`` is what sees
each gate of the netlist.

Virus of release 1.0
--------------------

The earlier virus (commit 95c250d) had one draw header for all its groups of
32, with power-of-two normals and the group origin at zero. On layout build v
(commit de6a7d1) it drew 195.1 mW, against 179.1 mW for the random run, but
only 20.0 mW of it combinational, against the random run's 29.7 mW. The
random run, with a new draw of random planes before every group, led it in 3
of 16 tiles of 54 um (by up to 16.3%) and in 24 of 62 tiles of 27 um (by up
to 63%), over the rebase unit and the lanes.

Not checked: glitch power (the activity comes from zero-delay simulation),
windows other than those above (they were chosen from each run's structure
and were not searched for its peak), and the drop of the runs that do not
lead a tile.
