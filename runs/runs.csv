run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
placement,9ba5eea,place,47.2,0,0.5,0,,32773,ideal clocks at SS; 57395 cells after synthesis; scan chains of 819 over the 800 limit
