flow-1: first pass to GDS
=========================

The first run through every stage, on the frozen RTL (commit 308ecc6) with the
flow scripts as first written: scan stitching after global placement, the
clock tree from the north pin with the SRAM clock pins hung directly on the
nearest register leaf nets, routing on M2 to M7, the routed-timing ECO, fill
and the GDS merge. The grid had M8 pairs of 1.6 um every 10 um. The whole
sign-off (run signoff-1) ran on its final layout in 42 minutes with four jobs.

Stitching first stopped on two faults of its own: a synchronizer's second
stage lay in another band's chain, and the acknowledge synchronizer reaches
its second stage through the reset gate. Both were mended in the stitch
script. The first placement with chains stitched ended at -143 ps, because the
setup repair stopped early while the worst ends missed by over a tenth of the
period. A second pass that closes the reachable ends gave -23.4 ps.

.. table:: Slack through the stages (func, SS, ps)

   ======================  =========  ============
   Stage                   WNS        TNS
   ======================  =========  ============
   Placement               -23.4      -580
   Clock tree (estimate)   -55.0      -17,164
   Global route, repaired  -112.8     -53,729
   Sign-off                -53.4      -22,450
   ======================  =========  ============

Sign-off failed on setup, clock slew, IR drop, the crossing names, two port
lists and the missing record::

    FAIL  slack   setup/func/SS: -0.053432 ns, u_rebase.origin[5] to u_rebase.camera_in_range; 1202 of 36840 endpoints miss
    FAIL  ir      drop/VDD: 2.7811 % (at most 2.4), 19.5 mV; drop/VSS: 3.3221 % (at most 2.4), 23.3 mV
    FAIL  clocks  slew/func/TT: 95.926 ps (at most 60), u_compactor.g_slice[2].u_slice.lead_draw_id[23]/CLK; 82 of 17715 pins over
    PASS  routing, drc, lvs, equiv, gatesim, electrical, constrained, exceptions, sdc, power, grid, placement

Causes and fixes, all taken into flow-2:

- The clock slew misses were the 27 flops of one leaf net that also carried two
  SRAM clock pins up to 36 um away. Each SRAM now gets a clock buffer of its
  own beside its pin, driven from the branch above the leaf.
- The drop was largest between bumps, where current crosses the sparse M8
  straps. M8 went to 2.0 um pairs every 6.0 um.
- The crossing entries matched the holding registers by a wildcard; they now
  name the request and acknowledge registers exactly. Bits 63 to 59 of each
  die port entry (zero by the entry format) and reg_addr[1:0] (word addresses)
  are listed as allowed.

Figures of this run: 121,898 placed cells, 17,480 um2 of cells, 70.8%
utilization with the macros, 995 mm of signal wire, 188.7 mW at TT in the
virus run (112.8 mW of it in the SRAMs, whose views are typical only, so an
estimate), mean clock latency 302 ps, clock skew 68.6 ps, port skew 25.7 ps.
