run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,note
rf_slice-place-1,rf_slice,place,13.5,0.0,-5.2,,,25894.1,5402a9e,full size B=8; 199.8 x 129.6 um; 52.6% utilization; ideal clocks; global route not run
