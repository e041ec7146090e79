include = "signoff/gavarnie_ec.limits.toml"
design = "design.json"

[vars]
results = "build/flow/results/ihp-sg13g2/gavarnie_ec/base"
final = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$final.odb"
gds = "$results/$final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/gavarnie_ec.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gavarnie_ec_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after floorplan and stitched after global placement"
