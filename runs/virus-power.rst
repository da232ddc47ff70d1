virus-power: the virus run against the other sustained runs
=============================================================

The requirements ask that the power-virus run draw the most current of any
workload. Sign-off's power check was run on one routed layout under the
virus run and under each other sustained run of the bench, one at a time,
each into its own output folder::

    signoff run signoff/mcs.toml --only power -D build=build/v --out build/signoff/power-virus
    signoff run VARIANT.toml --only power -D build=build/v --out build/signoff/power-NAME

The layout was built by ``make gds BUILD=build/v`` at commit de6a7d1, with 4
layout threads. The bench is that of commit 95c250d, whose only change to the
virus run moves its window two cycles later. Each variant is a copy of
``signoff/mcs.toml`` that differs only in the ``[power]`` table: the run's
name as ``workload``, and a window as ``from_ns`` and ``to_ns`` in
nanoseconds. The variants were not committed. Every check thus simulated the
same final netlist, extracted the same TT parasitics from the same layout and
clocked the core at the SDC's period.

The runs latency, malformed, registers and resets are short or idle for most
of their length, so they were not measured. Each other run was given the
window of its longest steady phase, from the first entry of one group on a
die port to that of a later group. The times come from a Verilator run of the
same bench on the RTL. Each check's note gave the same run length as that
run (2,091.27 ns for throughput, for example), so the netlist keeps the
RTL's cycles.

.. table:: Power of the final netlist at TT, layout build v (estimates, typical-only SRAM views)

   ===========  ====================================  =================  ======  =======  ===========  =============  ======
   Run          Window (groups, first entry)          Window (ns)        Total   Clock    Sequential   Combinational  SRAMs
                                                                         (mW)    (mW)     (mW)         (mW)           (mW)
   ===========  ====================================  =================  ======  =======  ===========  =============  ======
   virus        20 to 100 at die 0                    831.1 to 2597.5    195.1   26.6     35.7         20.0           112.8
   random 2     20 to 240, any die                    303.3 to 1517.7    179.1   14.1     22.8         29.7           112.6
   random 1     20 to 240, any die                    303.3 to 1517.7    179.0   14.1     22.8         29.6           112.6
   stall        0 to 29, any die                      1003.6 to 1456.9   167.1   12.8     19.6         22.1           112.7
   fill         10 to 70 at die 0, every port ready   431.6 to 1756.4    160.4   13.5     18.8         15.1           112.9
   throughput   8 to 40 at die 0                      383.3 to 1089.9    159.6   12.7     18.3         16.0           112.6
   credits      46 to 105, any die                    3465.5 to 7415.1   157.0   12.8     17.5         14.1           112.6
   ===========  ====================================  =================  ======  =======  ===========  =============  ======

The virus run draws the most power, 16.0 mW (9%) above the next run, the
random run's phase of one-group draws of eight meshlets (both seeds). Its
lead comes from the clock and the registers. With ``gate_open`` set, the 133
clock gates pass every edge, so the eight plane sets of the rebase unit are
clocked in every cycle (16.0 mW in that unit, against 0.6 to 4.4 mW in the
other runs). The SRAMs draw nearly the same in every run, because sign-off adds
each macro's full-rate power to its Liberty power. The fill run sends every
meshlet to every die, twice the virus's queue traffic, and still stays
35 mW below it.

The virus does not lead everywhere. It has one draw header, whose planes
have power-of-two normals, so the rebase unit works once and the lanes'
multipliers see sparse operands. The random run, with a new draw of random
planes before every group, draws half as much again in combinational power
(29.7 against 20.0 mW). Logic power was summed over tiles of the layout from
each check's ``power/instances.tsv`` and the placed DEF, without the macros:

.. table:: Tiles in which another run draws more logic power than the virus

   ==========  =====================  ===============================================
   Tile        Tiles beaten           Largest excess
   ==========  =====================  ===============================================
   54 um       3 of 16                16.3% (random 2, x 162 to 216 um, y 54 to 108 um)
   27 um       24 of 62               63% (random 2, x 135 to 162 um, y 81 to 108 um)
   ==========  =====================  ===============================================

At 54 um the hottest tile of all runs is still the virus's (9.7 mW, against
9.0 mW for the random run). At 27 um the random run's hottest tile (3.2 mW,
x 324 to 351 um, y 54 to 81 um) is 11% above the virus's (2.9 mW). The tiles
beaten lie mostly in the middle band and the north half, which the plan
gives to the rebase unit and the lanes. Which unit's cells lie in each tile
was not checked. So the virus bounds the block's total current but not the
current density over the arithmetic, and the drop there under random draws
may exceed the virus's. The drop under the other runs was not computed. A virus with a new
draw before every group, whose dense plane normals alternate between
complementary values, would work those arrays too. It would change the
sign-off workload, so it is left open here.

Activity target
---------------

``make virus-activity BUILD=build/v`` passed on the same layout::

    virus_gates: window 1766.400 ns, clk_core toggled 5120 times for 2561.3 cycles
    virus_gates: PASS every one of 133 clock gates open in every cycle of the window
    saif_pins: 127826 nets, 118965 cells, 457375 of 457375 cell pins (100.0%) given their net's activity

Its SAIF was read into OpenSTA with the final netlist, the TT Liberty, the
check's SDC and TT parasitics (``read_saif -scope mcs_tb/dut``). That gave
155.0 mW, or 195.0 mW with the 40 mW that sign-off adds for the SRAMs,
against the check's 195.1 mW. Clock (26.6 mW), sequential (35.7 mW) and
combinational (20.0 mW) power agree to 0.1 mW. Before the pins were given
their nets' records, OpenSTA annotated only the 900 ports. The pin step
refused a mismatched input once: the synthesized netlist's activity gave 62%
of the final netlist's pins, and the step failed below its 95% bar.
``make test-virus-activity`` passed (the gate check refused the throughput
run's window, with 100 of 133 gates closed in part of it).

Bench assertions
----------------

Each assertion of the virus run was seen to fail once, in a scratch copy
of the sources that was then deleted, with the bench built by Verilator as
sign-off builds it:

.. table:: Bad inputs of the virus run's assertions

   =====================================================  ======================================================================
   Change in the scratch copy                             Failure
   =====================================================  ======================================================================
   Bit 40 of every virus descriptor held low              descriptor 0 of descriptor beat 1 keeps sphere and cone bits ...0100
   ``CTRL`` written as ``0x7F`` (die 3 disabled)          group 0 has 0 survivors for die 3 and sent 0 there, 16 planned
   ``CTRL`` written as ``0xF7`` (``gate_open`` clear)     CTRL at the start of the virus window reads 000000f7
   Die queue port skips a cycle before address 7 mod 16   die 0 holds released entries of group 0 but sends none
   Die 2 ready in 99% of cycles                           die 2 not ready
   Lane clock gate without ``gate_open`` (RTL)            not caught: the bench passes
   =====================================================  ======================================================================

The last row is expected. A clock gate only saves power and the bench sees
only the ports, so it reads the force-open bit and relies on every gate's
enable including it. The gate check of ``make virus-activity`` is what sees
each gate of the netlist. With the unchanged sources, all twelve bench runs
passed, and sign-off's lock, design, bench, coverage and mutants checks
passed (``--out build/signoff/fn``).

Not checked: glitch power (the activity comes from zero-delay simulation),
the drop under any run, and windows other than those above. The windows
were chosen from each run's structure and were not searched for its peak.
