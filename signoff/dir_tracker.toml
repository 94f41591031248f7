include = "signoff/dir_tracker.limits.toml"
design = "designs/dir_tracker.json"

[files]
synth = "build/dir_tracker/results/asap7/dir_tracker/base/1_2_yosys.v"
odb = "build/dir_tracker/results/asap7/dir_tracker/base/6_final.odb"
gds = "build/dir_tracker/results/asap7/dir_tracker/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dir_tracker/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/dir_tracker/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dir_tracker/shift.sdc"]

# the outside takes 65% of the period at every partition input, 80% at every
# output and half at the reset and scan ports
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["bank*", "rsp_*", "window_base*", "s2m_dropped", "idle", "mbist_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.764]
output_ns = [0.0, 0.941]

# the cxl ports take the top's 590 ps and 50 ps of top buffer and margin wire
[[timing.port]]
name = "cxl_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

# in shift mode the cxl ports keep their 640 ps, the least of any port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["core_rst_n", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[macro]]
name = "fakeram_32x46"
model = ["sim/fakeram_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched into chains after global placement"
