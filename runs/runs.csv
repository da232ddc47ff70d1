run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
