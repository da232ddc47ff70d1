run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
trial-synthesis-4,2026-12-23,7086fbd,synthesis,,,,,,31784,122262,four lanes; lane count then set to 2
trial-synthesis-2,2026-12-23,3127cdb,synthesis,,,,,,27565,92168,two lanes chosen
place-1,2026-12-23,7086fbd,placement,-170.7,-250098.3,,,,,157498,four lanes
place-2,2026-12-23,3127cdb,placement,-135.7,-231035.3,,,,,122214,two lanes; die ready path
place-3,2026-12-23,f9064b3,placement,-28.3,-6211.2,,,,16707,122732,rebase three stages
flow-1,2026-12-23,5de2619,gds,-53.4,-22450,3.5,,8,17480,121898,first pass; sign-off signoff-1 failed on setup IR and clock slew; scripts before the commit's fixes
flow-2,2026-12-23,71662e3,gds,-123.1,-62970,3.5,656,8,17461,121032,wider M8 and SRAM clock buffers; sign-off signoff-2 fails on setup only
