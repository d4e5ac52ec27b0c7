run,level,stage,setup_wns_ps_ss,setup_tns_ps_ss,hold_wns_ps_ff,overflow,drc,area_um2,cells,note
001,rse_partition,5_2_place,15.4,0,-14.2,not routed,not routed,6086,20621,placed and repaired; hold left for after the clock tree
002a,kohuhu_rse,5_1_global_place,,,,,,,,GPL-0305 divergence in four placer settings
002b,kohuhu_rse,5_2_place,-434,-11351,,,,,,default ABC script; legalization failed (DPL-0036)
002c,kohuhu_rse,5_2_place,-228,-2740,-9.7,not routed,not routed,78350,27985,delay ABC script; setup repaired before legalization
002d,kohuhu_rse,5_2_place,-77.9,-603,-9.7,not routed,not routed,78357,28025,ties per load; repair on legal cells twice
002e,kohuhu_rse,5_2_place,-14.7,-23.9,-11.4,not routed,not routed,78394,28004,SLVT allowed at the top (0.8% of cells)
