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
