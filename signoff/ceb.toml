include = "signoff/ceb.limits.toml"
design = "design.json"

# a 3.7 mm2 core with eight macros: the tools get four times their usual time
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/ceb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ceb_shift.sdc"]

# scan ports: 40% of the chain's clock period outside the block, in both modes
[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 40.0]

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 40.0]

# in shift the functional ports keep their functional budgets
[[timing.port]]
name = "fe_*"
modes = ["shift"]
input_ns = [0.0, 5.65]
output_ns = [0.0, 5.65]

[[timing.port]]
name = "link_*"
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[files]
synth = "build/flow/results/ihp-sg13g2/ceb/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/ceb/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/ceb/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"
