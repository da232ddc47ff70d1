flow-2: grid, SRAM clock buffers and sign-off names
===================================================

The second pass took in the fixes of flow-1: M8 straps of 2.0 um in pairs
every 6.0 um, a clock buffer of its own for each SRAM driven from the branch
above the nearest register leaf, a sink slew aim of 60 ps at SS and a
non-default rule on the upper half of the tree, and the sign-off entries for
the crossing names and the fixed and unread ports. Sign-off (run signoff-2)
ran on its final layout in 47 minutes with four jobs and recorded its figures
in ``runs/signoff.csv``. A clean clone of the repository rebuilt the same
layout in CI, to the same slack, and the flow at commits 71662e3 and c559706 rebuilds the
same final DEF byte for byte.

The global route left 656 gcell edges over their adjusted capacity (by at most
7 tracks, where free tracks remained), and the router ended with 8 markers::

    [INFO GRT-0096] Final congestion report:
    M4              821826        412233           50.16%             2 /  0 / 73
    M6              722339        383957           53.15%             2 /  0 / 511
    Total          5167355       1715294           33.19%             7 /  5 / 656
    [INFO GRT-9011] Tightest area (182.4, 102.6) (184.7, 104.9) um: 108% of what detailed routing can fill
    [WARNING DRT-9916] 440 violation(s) among cells, or of supplies at pads, fill and blockages, are not counted
    [INFO DRT-0199]   Number of violations = 8.
    Viol/Layer          M1     M2     M3     M4
    Metal Spacing        2      2      2      2

The 8 markers lie where the banks of dies 0 and 1, and of dies 2 and 3, stand
back to back 1 nm apart, and the 440 between the supply pins of banks that
abut inside a group. The banks are abstracts without layout, and sign-off's
routing and DRC checks pass.

::

    PASS  ir      2 of 2 items passed           (2.34%, 16.4 mV at the virus power)
    PASS  clocks  16 of 16 items passed         (slew 25.5 ps at TT, port skew 16.7 ps)
    FAIL  slack   setup/func/SS: -0.12313 ns, u_rebase.product[23] to u_rebase.plane_set[7].stored[524];
                  1178 of 36840 endpoints miss, by 62.97 ns in all
    SIGNOFF FAIL mcs (not signed off): 27 passed; failed: slack

.. table:: Before and after (sign-off figures)

   =======================  ==========  ==========
   Figure                   signoff-1   signoff-2
   =======================  ==========  ==========
   Setup slack, func SS     -53.4 ps    -123.1 ps
   Failing endpoints        1,202       1,178
   Hold slack, worst        +3.5 ps     +3.5 ps
   IR drop                  3.32%       2.34%
   Clock slew at TT         95.9 ps     25.5 ps
   Clock skew               68.6 ps     61.4 ps
   Port skew                25.7 ps     16.7 ps
   Power (estimate)         188.7 mW    189.6 mW
   =======================  ==========  ==========

Setup got worse although nothing on the failing paths changed in the RTL or
the constraints. The grid change moved the placement: its setup repair ended
at -114 ps, against -23 ps in flow-1, on die3_ready paths whose gate beside
the retire unit, 180 um from the port, combines the ready with the queue's
release pointer. A placement with high repair effort ended at -113 ps, so
effort is not the cause.

The worst sign-off path is the rebase unit's limit logic (706 ps of data) into
all eight plane sets, with the capture clock 74 ps earlier than the launch
clock: the rebase unit's gated tree (8,248 flops behind one clock gate) is the
latest branch, and the plane sets' trees are among the earliest. About 32 ps
of that is the 5% derate on 300 ps of insertion on each side. The own clock
check reads 64.6 ps of skew at SS on the extracted layout.

Not closed here: setup in ``func`` at SS and the core clock skew. The routed
database's bare router check reports about 440 markers between supply pins
of abutting SRAM banks; sign-off's routing and DRC checks pass.
