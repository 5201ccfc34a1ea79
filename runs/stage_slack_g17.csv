# mode func, slow_1p08V_125C, wires before routing from flow/layer_rc_corners.tcl, SRAM clock pins 0.7 ns ahead before the tree; sign-off is /var/cache/marfik/g16/signoff/full/layout/final.odb with /var/cache/marfik/g16/signoff/full/parasitics/slow_1p08V_125C.spef
stage,database,endpoints,worst_count,stage_ns,signoff_ns,difference_ns,margin_ns,verdict,stage_worst_ns,signoff_worst_ns,stage_sram,signoff_sram
synthesis,1_synth.odb,9091,91,-0.2630,0.6109,-0.8739,0.9000,pass,-1.1173,0.4782,0,0
placement,3_place.odb,9099,91,0.2268,0.6109,-0.3840,0.6000,pass,-1.2950,0.4782,0,0
clock_tree,4_cts.odb,9099,91,0.6095,0.6109,-0.0014,0.4000,pass,0.5080,0.4782,0,0
global_route,5_1_grt.odb,9101,92,0.1264,0.6109,-0.4845,0.6000,pass,0.0096,0.4782,0,0
