include = "signoff/marfik_cpi.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/ihp-sg13g2/marfik_cpi/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/marfik_cpi/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/marfik_cpi/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/marfik_cpi.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/marfik_cpi.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the flow after synthesis"
