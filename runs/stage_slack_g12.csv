# mode func, slow_1p08V_125C, wires before routing from flow/layer_rc_corners.tcl, SRAM clock pins 0.7 ns ahead before the tree; sign-off is /var/cache/marfik/g12/signoff/full/layout/final.odb with /var/cache/marfik/g12/signoff/full/parasitics/slow_1p08V_125C.spef
stage,database,endpoints,worst_count,stage_ns,signoff_ns,difference_ns,margin_ns,verdict,stage_worst_ns,signoff_worst_ns,stage_sram,signoff_sram
synthesis,1_synth.odb,9085,91,-0.2452,0.6111,-0.8563,0.9000,pass,-1.0130,0.3492,0,0
placement,3_place.odb,9093,91,0.1019,0.6111,-0.5091,0.6000,pass,-0.8815,0.3492,0,0
clock_tree,4_cts.odb,9093,91,0.6054,0.6111,-0.0057,0.4000,pass,0.3563,0.3492,0,0
global_route,5_1_grt.odb,9094,91,0.1275,0.6111,-0.4836,0.6000,pass,0.0058,0.3492,0,0
