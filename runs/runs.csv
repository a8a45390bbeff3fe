run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
synth-1,a0079b4-dirty,synth,-112.8,-11258.7,,,,18393.7,47245
