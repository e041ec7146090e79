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

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.reg_request", "u_sequencer.core_ready", "u_sequencer.reg_ack", "u_tap_port.busy"]
reason = "the four-phase register handshake and the core's ready and busy levels, each into an ec_sync pair"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.reg_address", "u_ahb.reg_write", "u_ahb.reg_write_data"]
reason = "held by the fabric from before its request rises until the acknowledge falls; the core takes them only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.reg_read_data", "u_sequencer.reg_error"]
reason = "held by the core from before its acknowledge rises until the request falls, a core reset included, because they have no reset and change only when the core serves a request; the fabric takes them only behind the synchronized acknowledge"

# Structure
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "a slave without bursts tells a transfer from IDLE and BUSY by htrans[1] alone"
