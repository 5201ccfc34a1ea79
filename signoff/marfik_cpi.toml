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

# Feed points at both ends of every TopMetal2 strap, where the chip grid continues
# the block's straps (specification, Power). Lines from
# "openroad -python scripts/feed_points.py 2_floorplan.odb".
[power]
mode = "func"
sources.VDD = [["TopMetal2", 11.18, 58.96], ["TopMetal2", 2347.54, 58.96], ["TopMetal2", 11.18, 134.56], ["TopMetal2", 2347.54, 134.56], ["TopMetal2", 11.18, 210.16], ["TopMetal2", 2347.54, 210.16], ["TopMetal2", 11.18, 285.76], ["TopMetal2", 2347.54, 285.76], ["TopMetal2", 11.18, 361.36], ["TopMetal2", 2347.54, 361.36], ["TopMetal2", 11.18, 436.96], ["TopMetal2", 2347.54, 436.96], ["TopMetal2", 11.18, 512.56], ["TopMetal2", 2347.54, 512.56], ["TopMetal2", 11.18, 588.16], ["TopMetal2", 2347.54, 588.16], ["TopMetal2", 11.18, 663.76], ["TopMetal2", 2347.54, 663.76], ["TopMetal2", 11.18, 739.36], ["TopMetal2", 2347.54, 739.36], ["TopMetal2", 11.18, 814.96], ["TopMetal2", 2347.54, 814.96], ["TopMetal2", 11.18, 890.56], ["TopMetal2", 2347.54, 890.56], ["TopMetal2", 11.18, 966.16], ["TopMetal2", 2347.54, 966.16], ["TopMetal2", 11.18, 1041.76], ["TopMetal2", 2347.54, 1041.76], ["TopMetal2", 11.18, 1117.36], ["TopMetal2", 2347.54, 1117.36]]
sources.VSS = [["TopMetal2", 11.18, 21.16], ["TopMetal2", 2347.54, 21.16], ["TopMetal2", 11.18, 96.76], ["TopMetal2", 2347.54, 96.76], ["TopMetal2", 11.18, 172.36], ["TopMetal2", 2347.54, 172.36], ["TopMetal2", 11.18, 247.96], ["TopMetal2", 2347.54, 247.96], ["TopMetal2", 11.18, 323.56], ["TopMetal2", 2347.54, 323.56], ["TopMetal2", 11.18, 399.16], ["TopMetal2", 2347.54, 399.16], ["TopMetal2", 11.18, 474.76], ["TopMetal2", 2347.54, 474.76], ["TopMetal2", 11.18, 550.36], ["TopMetal2", 2347.54, 550.36], ["TopMetal2", 11.18, 625.96], ["TopMetal2", 2347.54, 625.96], ["TopMetal2", 11.18, 701.56], ["TopMetal2", 2347.54, 701.56], ["TopMetal2", 11.18, 777.16], ["TopMetal2", 2347.54, 777.16], ["TopMetal2", 11.18, 852.76], ["TopMetal2", 2347.54, 852.76], ["TopMetal2", 11.18, 928.36], ["TopMetal2", 2347.54, 928.36], ["TopMetal2", 11.18, 1003.96], ["TopMetal2", 2347.54, 1003.96], ["TopMetal2", 11.18, 1079.56], ["TopMetal2", 2347.54, 1079.56], ["TopMetal2", 11.18, 1155.16], ["TopMetal2", 2347.54, 1155.16]]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the flow after synthesis"

# APB addresses are word addresses; the byte offset is not decoded
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register and memory word is 32 bits wide and accessed whole, so the two byte-offset bits select nothing"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_regs.acknowledge", "u_regs.core_reset_status"]
reason = "four-phase request and acknowledge of the APB bridge, and the core-reset status into the APB domain, each through a two-stage cpi_sync"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.u_sync.u_first", "u_core_reset_sync.u_sync.u_second"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-stage core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_reset_sync.u_sync.u_first", "u_apb_reset_sync.u_sync.u_second"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-stage APB reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.request_write", "u_apb_bridge.request_wdata", "u_apb_bridge.request_addr"]
reason = "held still while the request is high; the core copies them when its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_error", "u_regs.read_data"]
reason = "held still while the acknowledge is high; the bridge takes them when its synchronized acknowledge rises"

[[coverage.exclude]]
module = "cpi_ls"
text = ["unwrap_distance[RESIDUAL_BITS] != unwrap_distance[RESIDUAL_BITS-1]"]
reason = "the unwrap moves at most half a cycle per position over at most 56 positions, so it stays within 28 cycles and never reaches the s24 limit of 128 cycles"

[[coverage.exclude]]
module = "cpi_regs"
text = ["else if (parity_sum[16])"]
reason = "only the writer fills the pilot-store banks and it always sets the parity bit, and APB cannot reach them, so no input gives the 65,535 bad halves that saturate ERR_PARITY"
