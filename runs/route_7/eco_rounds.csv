stage,setup_ns,tns_ns,hold_ns,cells_touched,area_added_um2,overflow,drc,kept
round_1,0.03599876054698026,0.00,0.03520850377570208,214,2286.1,0,0,yes
round_2,0.05765255103168033,0.00,0.04395295363186713,238,2520.2,0,0,yes
round_3,0.05879119579793896,0.00,0.04175493402555001,238,2520.2,0,0,no
