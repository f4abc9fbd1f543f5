stage,setup_ns,tns_ns,hold_ns,cells_touched,area_added_um2,overflow,drc,kept
round_1,0.03667821705726719,0.00,0.029460545947746906,185,2068.4,0,0,yes
round_2,0.06789236032200466,0.00,0.04088818288571175,201,2253.5,0,0,yes
