date,run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,notes
2026-12-19,001-trial-placement,6e5e88d,place,62.0,0.0,,0.099,,18241,ARRAY_ROWS=2; 54966 cells synthesized; 62625 placed plus 7123 taps; utilization 54.1% by the plan's definition; SLVT 18.5%; ideal clocks
