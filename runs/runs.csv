run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
trial-synthesis-4,2026-12-23,7086fbd,synthesis,,,,,,31784,122262,four lanes; lane count then set to 2
trial-synthesis-2,2026-12-23,3127cdb,synthesis,,,,,,27565,92168,two lanes chosen
place-1,2026-12-23,7086fbd,placement,-170.7,-250098.3,,,,,157498,four lanes
place-2,2026-12-23,3127cdb,placement,-135.7,-231035.3,,,,,122214,two lanes; die ready path
place-3,2026-12-23,f9064b3,placement,-28.3,-6211.2,,,,16707,122732,rebase three stages
flow-1,2026-12-23,5de2619,gds,-53.4,-22450,3.5,,8,17480,121898,first pass; sign-off signoff-1 failed on setup IR and clock slew; scripts before the commit's fixes
flow-2,2026-12-23,71662e3,gds,-123.1,-62970,3.5,656,8,17461,121032,wider M8 and SRAM clock buffers; sign-off signoff-2 fails on setup only
synthesis-effort,2026-12-23,d922a07,gds,-68.1,-17314,20.2,942,8,27672,91571,high effort and 5% synthesis derate chosen of eleven settings; separate tree with 4 layout threads; flow's own figures
port-regions,2026-12-23,d922a07,route,-319.3,-225363,,8825,1631,,,placement regions over the die banks met the ready paths at placement but overflowed routing; not taken
flow-3,2026-12-23,b25bcf3,gds,-128.1,-84460,2.0,866,8,17958,124527,clock trunk and balanced region trees; skew 31.2 ps; sign-off signoff-3 fails on IR (2.72%)
flow-4,2026-12-23,5428405,gds,-122.5,-41480,7.1,1161,8,17832,122035,high-effort synthesis; unsplit gates kept in place and BUFx12f gated roots; sign-off signoff-4 open on setup only (IR 2.33%)
virus-power,2026-12-24,95c250d,gds,,,,,,,,power of one layout under each sustained run; virus 195.1 mW highest (next 179.1 mW) but beaten locally over the arithmetic; estimates
flow-5,2026-12-24,de6a7d1,gds,-3.6,-3.6,7.0,123,0,17825,120275,new rebase and skid RTL; with the floorplan work later committed in 9261fc8 (retire fence; macro spacing; tree allowance; upper-layer route reserve) but descriptor pins still over the buffer
flow-6,2026-12-24,de6a7d1,eco,-11.5,-237.1,7.1,34,0,17943,122113,as flow-5 with the descriptor pins beside the buffer; soft channels at its pin edges; 2.4 um channel above it (all later in 9261fc8)
flow-7,2026-12-24,7376c5f,gds,-28.4,-341.4,6.1,120,0,17350,114206,clock gates and SRAMs on their region's tap; whole sign-off open on setup only (-22.5 ps on 26 endpoints) and IR 2.395%
rebase-sets,2026-12-24,b2984ca,gds,-3.6,-3.6,7.0,123,0,,,planes 4 to 7 written from their own register with a bypass; into the sets -121.5 to +68.3 ps; figures of flow-5
desc-skid,2026-12-24,b5bcef4,gds,-3.6,-3.6,7.0,123,0,,,skid entries loaded under register selects; descriptor inputs -81.3 to +7.2 ps; figures of flow-5
retire-fence,2026-12-24,9261fc8,gds,-3.6,-3.6,7.0,123,0,,,retire unit fenced in the middle of the south edge; die ready -23.3 to +3.4 ps; figures of flow-5
macro-spacing,2026-12-24,9261fc8,gds,-3.6,-3.6,7.0,123,0,,,every macro 0.288 um from its neighbours; router markers 448 to 0; figures of flow-5
congestion,2026-12-24,9261fc8,route,,,,70,0,,,overflow at the descriptor buffer 795 to 34-120 edges; not zero; figures of base to flow-8
clock-regions,2026-12-24,e314f56,gds,-110.1,-52500,3.5,,0,,,gates and SRAMs on their region's tap; skew over every sink 67.8 to 38.2 ps on the flow-4 placement
tree-allowance,2026-12-24,9261fc8,place,,,,,,,,50 ps added to the setup uncertainty before the tree; placed-to-routed gap 85 to about 20 ps
flow-8,2026-12-24,b94beb7,gds,-5.9,-12.9,6.9,76,0,17554,116489,M5 straps every 2.7 um; ECO with scan_en held and every end worked on; sign-off signoff-6 open on setup only (-12.6 ps on 17 endpoints); IR 2.06%
signoff-5,2026-12-24,7376c5f,signoff,-22.5,-164,1.6,,0,17185,,whole sign-off of flow-7; open on setup (26 endpoints); IR 2.395%; not recorded
signoff-6,2026-12-24,b94beb7,signoff,-12.6,-85,5.6,,0,17554,116489,whole sign-off of flow-8; open on setup only (17 endpoints); IR 2.06%; skew 45.4 ps; power 196.0 mW (estimate); recorded in signoff.csv
ir-channels,2026-12-24,b94beb7,signoff,,,,,,,,bank pin channels held one M5 strap a rail; M5 pitch 5.4 to 2.7 um; VSS drop 2.395% to 2.062%
eco-trials,2026-12-24,256df51,eco,-5.9,-12.9,,,,,,ECO with scan_en held and every end worked on; register moves and clock delays dropped; saturation after the held limits withdrawn
held-1,2026-12-24,da3d7d3,gds,0.4,0,7.3,50,0,,,held limits drawn to the drivers of their inputs after global placement; routed -26.7 to -5.5 ps before the ECO; sign-off slack check alone +4.3 ps at SS; record held-limits
held-2,2026-12-24,2c2977e,gds,-1.3,-1.9,7.3,11,0,,,as held-1 with a route reserve of 0.05 on M5 to M7 (one track a gcell edge); sign-off slack check alone +3.7 ps at SS
flow-9,2026-12-24,0db411f,gds,0.6,0,7.3,11,0,,,as held-2 with 29 late registers given the SLVT flavour before the routed repair; flow check +0.6 ps
signoff-7,2026-12-24,0db411f,signoff,5.7,0,7.2,,0,17414,117908,whole sign-off of flow-9; failed on electrical alone (19 scan_en pins at SS up to 0.334 ns against 0.32 ns); IR 2.04%; recorded in signoff.csv
flow-10,2026-12-24,e075ca7,gds,0.6,0,7.3,11,0,,,slew of the scan enable's tree repaired in the ECO (7 cells resized and 1 buffer); built from a clean checkout by make signoff
signoff-8,2026-12-24,e075ca7,signoff,4.3,0,7.2,,0,17414,117907,whole sign-off of flow-10 by make signoff; SIGNOFF PASS; own checks pass with the global-route overflow open (11 gcells); IR 2.04%; power 193.3 mW (estimate)
release-1.0,2026-12-24,e075ca7,signoff,4.3,0,7.2,,0,17414,117907,signoff run --release on flow-10 from a clean checkout; SIGNOFF PASS; hand-off views built from it
m6-trial,2026-12-24,84c115d,route,-8.6,-36.8,14.5,7,0,,,trial of M6 straps every 5.4 um (PDN_M6_PITCH 10.8 on the command line) for the global-route overflow; first route 9 gcells; global-route setup -32.8 ps (TNS -2603.4); stopped after detailed routing; not kept (runs/congestion.rst)
virus-power-2,2026-12-24,a89f0eb,gds,,,,,,,,power of the flow-10 layout under each sustained run with the virus of release 1.1; virus 222.8 mW (next 178.1 mW); leads every 54 um tile and 61 of 63 tiles of 27 um; drop of the two runs that lead a tile 1.89% at most; estimates
signoff-9,2026-12-24,a89f0eb,signoff,4.3,0,7.2,,0,17414,117907,whole sign-off by make signoff from a clean checkout; layout equal byte for byte to flow-10; failed on record alone (power 222.8 mW against 193.27 mW recorded); IR 2.21% VDD and 2.08% VSS; own checks pass with the global-route overflow open (11 gcells)
release-1.1,2026-12-24,f5cf00d,signoff,4.3,0,7.2,,0,17414,117907,"signoff run --release from the clean checkout of signoff-9 after the figures were recorded (--only bench,power --record); SIGNOFF PASS; power 222.8 mW (estimate); IR 2.21% VDD and 2.08% VSS; hand-off views built from it"
flow-11,2026-12-25,2cb13a9,gds,1.1,0,7.3,12,0,,117690,first layout with 33 spare groups (396 cells apart from the cell count); figures by the flow's own extraction; equivalence and scan shift pass
signoff-10,2026-12-25,73fa14b,signoff,7.9,0,7.2,12,0,17505,117690,make signoff from a clean checkout (layout of flow-11); SIGNOFF FAIL on electrical port_buffers alone (desc_data[103] on logic); own checks pass with the overflow open; power 224.2 mW (estimate)
flow-12,2026-12-25,3b32025,gds,1.2,0,7.3,12,0,,117692,the timing ECO buffers ports left on logic (desc_data[103] and [203]); routed DEF identical to flow-11; figures by the flow's own extraction
eco-1,2026-12-25,4c2d303,eco,1.1,0,7.3,,0,,117692,metal-only ECO for STATUS[1] and the ID revision on flow-12: 12 spares used and 24 nets rerouted; sign-off lock frozen equiv rtl structure crossings pass; own checks pass (runs/eco-1.rst)
signoff-11,2026-12-25,4c2d303,signoff,7.9,0,7.2,12,0,17505,117692,make signoff with --record from a clean checkout; layout equal byte for byte to flow-12; SIGNOFF PASS; own checks pass with the overflow open; power 224.2 mW and IR 2.10% VDD and 2.12% VSS (estimates)
release-1.2,2026-12-25,b840922,signoff,7.9,0,7.2,12,0,17505,117692,"signoff run --release in the clean checkout of signoff-11 after its figures were recorded; SIGNOFF PASS (29 checks, record within its bounds); the base with spare cells; hand-off views built from it"
eco-signoff-1,2026-12-25,c143357,signoff,7.9,0,7.2,,0,17505,117692,whole sign-off of the ECO layout (signoff/mcs-eco.toml) in the checkout of release 1.2; every check passes but record (no figures of the configuration recorded yet); frozen 0 cells changed and 24 nets rerouted; shift setup at SS +16.2 ps; own ECO checks pass
signoff-12,2026-12-25,a5ada44,signoff,7.9,0,7.2,12,0,17505,117692,make signoff with --record from a clean checkout: the release 1.2 base built from the sources and signed off; SIGNOFF PASS (28 checks); figures equal to signoff-11's and DEF equal to flow-12's; own checks pass with the overflow open
eco-signoff-2,2026-12-25,a5ada44,signoff,7.9,0,7.2,12,0,17505,117692,the ECO layout built and signed off by the same make signoff; SIGNOFF PASS (29 checks) with frozen 0 cells changed and 24 nets rerouted; shift setup at SS +16.2 ps; power 224.2 mW and IR 2.10% VDD and 2.12% VSS (estimates); eco-checks pass; figures recorded (79c7cff)
release-1.3,2026-12-25,79c7cff,signoff,7.9,0,7.2,12,0,17505,117692,"signoff run signoff/mcs-eco.toml --release in the clean checkout of signoff-12 and eco-signoff-2 after the ECO's figures were recorded; SIGNOFF PASS (30 checks, record within its bounds); the metal-only ECO for STATUS[1] and the ID revision; hand-off views built from it"
grade-0,2026-12-25,9f4c3e5,eco,-80.9,-13633,7.1,22,0,32364,,"the 1.5 GHz grade with the base's settings (working tree before 9f4c3e5); synthesis 93,497 cells; placed -60.9 ps on the rebase unit's held limits, which the repair judged out of reach (runs/grade-1.rst)"
grade-p1,2026-12-25,9f4c3e5,place,-64.3,-10316,,,,30999,109237,placement trial from grade-0's scan database: repair effort high; not kept
grade-p2,2026-12-25,9f4c3e5,place,-72.5,-10968,,,,31058,109338,placement trial: repair's price of area for speed at 10; not kept
grade-p3,2026-12-25,9f4c3e5,place,-150.4,-30480,,,,30964,109312,placement trial: held limits moved to the median of their launching registers alone; the stage's selects stayed west; not kept
grade-p4,2026-12-25,9f4c3e5,place,-51.5,-6168,,,,31185,110897,placement trial: timing weight of late nets at 15; within the spread of placements; not kept
grade-p5,2026-12-25,9f4c3e5,place,-64.5,-8921,,,,31022,109721,placement trial: as p4 with 25% of the ends weighting nets; not kept
grade-p6,2026-12-25,9f4c3e5,eco,-2.0,-6.0,5.4,34,0,30867,108379,"held limits drawn to their launching registers and the rest placed again around them: placed +2.8 ps, routed -21.2, ECO -2.0 ps; sign-off's slack check +1.4 ps setup and +1.6 ps hold; kept"
grade-e1,2026-12-25,9f4c3e5,eco,0.7,0,5.1,34,0,,,routed repair of grade-p6 with the SLVT twin for registers within 20 ps (255 registers); kept
grade-e2,2026-12-25,9f4c3e5,eco,-2.0,-6.0,5.4,34,0,,,routed repair of grade-p6 with five rounds; no gain; not kept
grade-1,2026-12-25,9f4c3e5,gds,0.7,0,5.1,34,0,32051,117538,"make fast-gds with the committed settings; placement equal to grade-p6's; flow check +0.3 ps setup, +5.1 ps hold, overflow 34 open; own checks pass (SLVT 27.2%, skew 47.8 ps SS, scan, reset, equivalence)"
grade-signoff-1,2026-12-25,9f4c3e5,signoff,-2.6,,1.6,34,0,,,"whole sign-off of grade-1 from a clean checkout with --record, stopped after its checks: slack failed in func at SS on die0_ready into the die 0 queue's head pointer (-2.6 ps) and a lane path (-0.3 ps); every other check that ran passed; IR 2.11% VDD and 2.28% VSS (scaled 2.18% and 2.36%)"
grade-e3,2026-12-25,9f4c3e5,eco,0.7,0,5.8,34,0,,,routed repair of grade-1 aimed 10 ps past zero; the same worst slack in the flow's view; kept later together with the swap (grade-e8)
grade-e5,2026-12-25,4284ed0,eco,0.7,0,5.8,34,0,,,"routed repair of grade-1 with the SLVT twin for the cells of paths within 15 ps (501): sign-off slack +3.8 ps, but 13 clock gates swapped raised the core skew to 61.2 ps; not kept"
grade-e6,2026-12-25,4284ed0,eco,3.2,0,-5.3,34,0,,,routed repair with the swap within 25 ps (1278 cells): hold -5.3 ps at SS; not kept
grade-e7,2026-12-25,3b95016,eco,0.5,0,5.8,34,0,,,"as e5 with clock gates kept out (488 cells): skew 47.8 ps, sign-off slack -0.15 ps on die0_ready into the die 0 port payload; not kept"
grade-e8,2026-12-25,c033987,eco,0.7,0,5.8,34,0,,,"routed repair aimed 10 ps past zero, then the swap within 15 ps (278 cells on 135 ends): sign-off slack +4.1 ps setup, +1.6 ps hold, skew 47.8 ps; kept"
grade-signoff-2,2026-12-25,c033987,signoff,4.1,0,1.6,34,0,17540,117553,"make fast-signoff with --record from a clean checkout: SIGNOFF PASS (28 checks) at 666.67 ps; layout equal to grade-e8; power 237.4 mW, IR 2.11% VDD and 2.28% VSS, scaled 2.18% and 2.36% (estimates); own checks pass with the overflow open; figures recorded (cf829c6)"
grade-tiles-1,2026-12-25,cf829c6,power,,,,,,,,"make fast-tiles on the grade-signoff-2 layout: virus 237.4 mW against 187.6 (random) to 160.9 mW (credits) at TT, 1.5 GHz (estimates); the virus leads in 16 of 16 tiles of 54 um and 63 of 63 of 27 um"
release-1.4,2026-12-25,cf829c6,signoff,4.1,0,1.6,34,0,17540,117553,"signoff run signoff/mcs-fast.toml --release in the clean checkout of grade-signoff-2 after the grade's figures were recorded (first start stopped on a full disk, run again); SIGNOFF PASS (29 checks, record within its bounds); the 1.5 GHz grade of release 1.3; hand-off views built from it"
grade-ovf-1,2026-12-25,ffd4bd4,global route,-23.3,-666.9,5.5,34,,,,"the grade's route stage on the clock tree database of grade-signoff-2 with incremental routing opened before the repair on global routes (scratch copy of the routing script): same overflow and slack as built; not kept (record congestion)"
grade-ovf-2,2026-12-25,ffd4bd4,global route,-112.4,-3203.1,5.1,30,,,,"as grade-ovf-1 with a whole global route after the repair: 30 gcells (26 at the east pin edge) but setup at SS 89 ps worse; not kept (record congestion)"
signoff-14,2026-12-25,ffd4bd4,signoff,7.9,0,7.2,12,0,17505,117692,"make signoff with --record from a clean checkout: the release 1.2 base built from the sources and signed off; SIGNOFF PASS (28 checks); netlist and DEF equal to the frozen digests of release 1.2; own checks pass with the overflow open; figures equal to signoff-12's"
eco-signoff-3,2026-12-25,ffd4bd4,signoff,7.9,0,7.2,12,0,17505,117692,"the ECO layout built and signed off by the same make signoff; SIGNOFF PASS (29 checks); netlist and DEF equal to the frozen digests of release 1.3; eco-checks pass; figures equal to eco-signoff-2's"
grade-signoff-3,2026-12-25,ffd4bd4,signoff,4.1,0,1.6,34,0,17540,117553,"the grade built beside the base's sign-off and signed off by the same make signoff; SIGNOFF PASS (28 checks) at 666.67 ps; DEF and netlist equal to grade-signoff-2's; own checks pass with the overflow open, scaled drop 2.18% and 2.36% (estimates); recorded figures unchanged"
grade-tiles-2,2026-12-25,ffd4bd4,power,,,,,,,,"make fast-design fast-tiles in the checkout of grade-signoff-3 during the base's sign-off, then checked and compared again inside make signoff: same figures as grade-tiles-1; the virus leads in 16 of 16 and 63 of 63 tiles (estimates)"
fast-b-diagnosis,2026-12-25,be8f20a,power,,,,,,,,"sign-off power check of release 1.3's layout at 666.67 ps (115.20 mW logic, 0.20 mW over the goal) and scripts/power_breakdown.py against grade-signoff-3: +6.45 mW, of which repair buffers +4.29 (22.4 pF more wire), flops of x2 and more +1.35 net, SLVT logic +1.81; clock tree +0.12; rebase unit and lanes 5.71 mW; hold: 8 scan hops and 1 path across units under 6 ps at FF (runs/fast-b-diagnosis.rst)"
simulators,2026-12-25,bb11e69,simulation,,,,,,,,"the bench in the project's simulator and in Verilator, all twelve runs at 689.65 ps, stall and credits also at 666.67 ps: only the virus run agrees; cause: Verilator draws in untaken branches wider than 64 bits and evaluates one index twice, and the locked bench depends on argument, operand and fork order; a scratch copy with the draws pinned agrees on all twelve; listed in signoff/pending (runs/simulators.rst)"
fb1,2026-12-25,4f63589,signoff,0.0,,7.4,25,,,,"release 1.5 trial: synthesis aimed 1.5% past 666.67 ps, the grade's layout settings; sign-off power and slack: logic 117.14 mW, setup +0.004 ps on the lane's reject flag; not kept (runs/fast-b-1.rst)"
recover,2026-12-25,4f63589,eco,1.8,0,7.6,,,,,"power recovery of the repair on fb1's routed database, all slack beyond the target for power: no cell changed; not kept"
fb2,2026-12-25,4f63589,cts,,,,,,,,"as fb1 with placement and repair priced for the power of a run with random inputs; stopped at the clock tree once t-ecosynth met every goal; not judged"
t-ecosynth,2026-12-25,4f63589,signoff,8.0,,6.9,27,,,107159,"release 1.3's netlist (patched sources synthesized for 689.65 ps) laid out with the grade's constraints and settings: logic 114.28 mW, setup +8.0 ps, hold +6.9 ps, placed HPWL 13% under release 1.4's; the cause found (runs/fast-b-1.rst)"
fb3,2026-12-25,4f63589,global route,-53.0,-2827.3,6.5,,,,,"as t-ecosynth with hold repaired again under the shift constraints: setup -53.0 ps after the repair on global routes against -12.0; stopped, not kept (fb4, the same at a 10 ps hold target: -50.2 ps)"
fb5,2026-12-25,4f63589,signoff,16.3,,7.1,10,,,,"as t-ecosynth with hold reported in shift at every stage: logic 113.81 mW, setup +16.3 ps, hold +7.1 ps, insertion 378.0 and 227.7 ps at SS and FF; not kept"
fb6,2026-12-25,4f63589,signoff,10.9,,9.8,7,,,,"as fb5 with the hold repair aimed 8 ps past zero: logic 114.31 mW, setup +10.9 ps, hold +9.8 ps in both modes, overflow 7, insertion 369.1 and 220.0 ps at SS and FF (-25.3 and -20.2 against release 1.4); kept as release 1.5's settings"
signoff-15,2026-12-25,3ebe235,signoff,7.9,0,7.2,12,0,17505,118088,"the base built and signed off by one make signoff with --record from a clean checkout; SIGNOFF PASS (28 checks); netlist and DEF equal to the frozen digests; own checks pass with the overflow open; recorded figures unchanged"
eco-signoff-4,2026-12-25,3ebe235,signoff,7.9,0,7.2,12,0,17505,118088,"the ECO built and signed off by the same make signoff; SIGNOFF PASS (29 checks); netlist and DEF equal to the frozen digests; recorded figures unchanged"
grade-frozen-1,2026-12-25,3ebe235,gds,,,,,,,,"release 1.4 rebuilt beside the base's sign-off in the same make signoff and compared with its digests alone: equal; a copy with one moved cell failed"
fast-b-signoff-1,2026-12-25,3ebe235,signoff,10.9,0,9.8,7,0,17448,118488,"release 1.5 built and signed off by the same make signoff: SIGNOFF PASS (29 checks) with every goal of mcs-fast-b met: logic 114.31 mW, hold +9.8 ps, setup +10.9 ps, scaled drop 2.33%; layout equal to fb6's; own checks pass with the overflow (7) open; insertion 369 and 220 ps at SS and FF (runs/fast-b-1.rst)"
fast-b-tiles-1,2026-12-25,3ebe235,power,,,,,,,,"make fast-b-tiles beside the base's sign-off, then checked again inside make signoff: virus 229.7 mW against 183.2 mW (random) to 159.6 mW (credits); leads 16 of 16 tiles of 54 um and 59 of 63 of 27 um (estimates)"
ci-543e049,2026-12-25,543e049,ci,,,,,,,,"CI on a clean clone with an empty home: 30 passed, 0 failed in 30 minutes; release 1.5's flow beside the base's (553 s), its DEF and netlist equal to fb6's"
release-1.5,2026-12-25,f7ed638,signoff,10.9,0,9.8,7,0,17448,118488,"signoff run signoff/mcs-fast-b.toml --release in the checkout of fast-b-signoff-1 after its figures were recorded: SIGNOFF PASS (30 checks, record within its bounds); release 1.5; hand-off views built there by make fast-b-handoff, views check within 10 ps at every corner"
ci-c9120e6,2026-12-26,c9120e6,ci,,,,,,,,"CI on a clean clone with an empty home: 30 passed, 0 failed in 31 minutes; release 1.5's DEF equal to fast-b-signoff-1's"
reset-eco-try-1,2026-12-26,362b218,eco,-154.2,-344.6,10.0,7,0,,118108,"release 1.6's ECO with BUFx4f_ASAP7_75t_R repeaters every 50 um in place of the committed settings: 16 new cells, die0_valid to die3_valid missed by 103.0, 48.2, 39.2 and 154.2 ps at SS, about 50 ps a repeater stage (run record reset-eco-1)"
reset-eco-try-2,2026-12-26,362b218,eco,8.7,0,10.0,7,0,,118100,"release 1.6's ECO with BUFx12f_ASAP7_75t_SL repeaters every 120 um: 8 new cells, 17 nets routed, die ports +59.2, +97.3, +74.0 and +54.5 ps at SS; kept"
reset-eco-eq-1,2026-12-26,6a5dd93,equivalence,,,,,,,,"release 1.6's netlist against its RTL with that RTL's own synthesis stages as hints: undecided (exit 2) after 887 s"
reset-eco-eq-2,2026-12-26,bae7f5e,equivalence,,,,,,,,"the same with release 1.5's synthesis stages as hints: proved equivalent in 45 s; kept. Against release 1.3's RTL it ended undecided after 14 minutes, so the bad input is an inverted die valid, found different in 152 s"
reset-eco-dev-1,2026-12-26,362b218,signoff,12.4,0,9.8,7,0,17450,118100,"sign-off of release 1.6 in the working build: 28 checks passed; macros stopped on a source file that a make call copied again during the run, and record had no row yet; figures equal reset-eco-signoff-1's"
reset-eco-signoff-1,2026-12-26,d981d68,signoff,12.4,0,9.8,7,0,17450,118100,"make reset-eco-signoff from a clean checkout: SIGNOFF PASS (29 checks) with every goal of mcs-reset-eco met: logic 114.32 mW, hold +9.8 ps, setup +12.4 ps, scaled drop 2.33%, 8 cells added, 17 nets rerouted; release 1.5 equal to its digests; own checks pass with the overflow (7) open; 70 minutes (run record reset-eco-1)"
ci-42a777f,2026-12-26,42a777f,ci,,,,,,,,"CI on a clean clone with an empty home: 37 passed, 0 failed in 42 minutes, with a sign-off running beside it"
release-1.6,2026-12-26,6f7fa0a,signoff,12.4,0,9.8,7,0,17450,118100,"signoff run signoff/mcs-reset-eco.toml --release in the checkout of reset-eco-signoff-1 after its figures were recorded: SIGNOFF PASS (30 checks, record within its bounds) in 33 minutes; release 1.6; hand-off views built there by make handoff, views check within 10 ps at every corner, each die's queue read in 50.0% of the virus window's cycles"
reset-eco-tiles-1,2026-12-26,6f7fa0a,power,,,,,,,,"make reset-eco-tiles on release 1.6's layout (working build, DEF equal to reset-eco-signoff-1's): virus 229.7 mW against 183.2 mW (random) to 159.6 mW (credits); leads 16 of 16 tiles of 54 um and 59 of 63 of 27 um, the tiles of fast-b-tiles-1 (estimates)"
ci-34f70ee,2026-12-26,34f70ee,ci,,,,,,,,"CI on a clean clone with an empty home: 37 passed, 0 failed in 38 minutes, with the tile comparison running beside it"
