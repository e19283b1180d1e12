run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
pipe_first_place,lpm_pipe,3_place,21.5,0.0,-6.7,0,not run,3474.4,pipe_first_place.rst
top_first_place,lpm_top,3_place,-165.1,-13580.7,41.1,0,not run,3382.9,top_station_regions.rst
top_edge_registers,lpm_top,3_place,-151.9,-12848.7,41.2,0,not run,3343.5,top_station_regions.rst
top_station_regions,lpm_top,3_place,-42.3,-78.3,-5.0,0,not run,3404.3,top_station_regions.rst
