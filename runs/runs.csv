run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
trial-synthesis-4,2026-12-23,7086fbd,synthesis,,,,,,31784,122262,four lanes; lane count then set to 2
trial-synthesis-2,2026-12-23,,synthesis,,,,,,27565,92168,two lanes chosen
