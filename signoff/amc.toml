include = "signoff/amc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/amc/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/amc/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/amc/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/amc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/amc_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after placement; functional mode holds both test inputs low"
