include = ["signoff/dir_tracker.limits.toml", "signoff/partitions.toml"]
design = "designs/dir_tracker.json"

# the layout of the flow variant that signoff/partitions.toml names, which the top is built on;
# -D tracker_variant=base reads the flow's own final stage
[files]
synth = "build/dir_tracker/results/asap7/dir_tracker/base/1_2_yosys.v"
odb = "build/dir_tracker/results/asap7/dir_tracker/$tracker_variant/6_final.odb"
gds = "build/dir_tracker/results/asap7/dir_tracker/$tracker_variant/6_final.gds"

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
# output and half at the reset and scan enable ports
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# scan data ports take the top's half period and a quarter for the top's own wire to the partition pin
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.882]
output_ns = [0.0, 0.882]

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

[[allow]]
what = "constant_output"
names = ["cxl_m2s_req_data[0]", "cxl_m2s_req_data[1]", "cxl_m2s_req_data[2]", "cxl_m2s_req_data[3]", "cxl_m2s_req_data[4]", "cxl_m2s_req_data[5]", "cxl_m2s_req_data[6]", "cxl_m2s_req_data[58]", "cxl_m2s_req_data[59]", "cxl_m2s_req_data[60]", "cxl_m2s_req_data[61]", "cxl_m2s_req_data[62]", "cxl_m2s_req_data[63]", "cxl_m2s_req_data[64]", "cxl_m2s_req_data[65]", "cxl_m2s_req_data[66]", "cxl_m2s_req_data[67]", "cxl_m2s_req_data[68]", "cxl_m2s_req_data[71]", "cxl_m2s_req_data[72]", "cxl_m2s_req_data[73]", "cxl_m2s_req_data[74]", "cxl_m2s_req_data[75]", "cxl_m2s_req_data[77]", "cxl_m2s_req_data[78]", "cxl_m2s_req_data[79]"]
reason = "LD-ID, TC and the spare bit of every M2S request are zero, tags stay below 32 so Tag bits 68 to 58 are zero, and the directory sends only MemInv and MemRd (MemOpcode bits 3 to 1 zero) with SnpType No-Op and MetaField Meta0-State"

[[allow]]
what = "constant_output"
names = ["rsp_data[0]", "rsp_data[1]", "rsp_data[2]", "rsp_data[3]"]
reason = "a tracker response is always a success, so its status field is 0"

[[allow]]
what = "unread_input"
names = ["cxl_s2m_drs_data[0]", "cxl_s2m_drs_data[1]", "cxl_s2m_drs_data[2]", "cxl_s2m_drs_data[3]", "cxl_s2m_drs_data[4]", "cxl_s2m_drs_data[5]", "cxl_s2m_drs_data[6]", "cxl_s2m_drs_data[7]", "cxl_s2m_drs_data[8]"]
reason = "the directory reads only Opcode, MetaField, MetaValue and Tag of an S2M data header, so Poison, LD-ID, DevLoad and the spare bits are not read"

[[allow]]
what = "unread_input"
names = ["cxl_s2m_ndr_data[0]", "cxl_s2m_ndr_data[1]", "cxl_s2m_ndr_data[2]", "cxl_s2m_ndr_data[3]", "cxl_s2m_ndr_data[4]", "cxl_s2m_ndr_data[5]", "cxl_s2m_ndr_data[6]", "cxl_s2m_ndr_data[7]", "cxl_s2m_ndr_data[8]", "cxl_s2m_ndr_data[25]", "cxl_s2m_ndr_data[26]", "cxl_s2m_ndr_data[27]", "cxl_s2m_ndr_data[28]"]
reason = "an S2M no-data response only completes a meta-state write, so the directory reads its Opcode and Tag and leaves MetaField, MetaValue, LD-ID, DevLoad and the spare bits unread"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched into chains after global placement"
