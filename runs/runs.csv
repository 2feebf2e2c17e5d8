run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,notes
01_first_placement,2026-12-25,433d9e5,detailed placement,96.9,0.0,,,,7290,func SS with long-life derates and ideal clocks; flow-mode scan_en paths -3901.9 ps
