run,level,stage,wns_ps,wns_reg_ps,tns_ps,hold_ps,overflow_gcells,drc,cell_area_um2,util_pct,outline_um,record
part-place-1,lzhc_part,placement,47.4,47.4,0.0,-7.7 (ideal clock),0,not run,2541.5,53.4,98.28 x 139.32,placement.rst
top-place-1,lzhc_top,placement,-239.6,,-4822.2,-510.6 (ideal clock),567,not run,6465.7,62.3,491.40 x 245.70,placement.rst
top-place-2,lzhc_top,placement,-289.3,,-4848.2,-509.3 (ideal clock),2467,not run,6455.7,64.5,482.76 x 241.38,placement.rst
top-place-3,lzhc_top,placement,-243.5,2.2,-4463.6,-510.2 (ideal clock),750,not run,6366.8,59.3,503.28 x 251.64,placement.rst
