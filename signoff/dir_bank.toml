include = ["signoff/dir_bank.limits.toml", "signoff/partitions.toml"]
design = "designs/dir_bank.json"

# the layout of the flow variant that signoff/partitions.toml names, which the top is built on;
# -D bank_variant=base reads the flow's own final stage
[files]
synth = "build/dir_bank/results/asap7/dir_bank/base/1_2_yosys.v"
odb = "build/dir_bank/results/asap7/dir_bank/$bank_variant/6_final.odb"
gds = "build/dir_bank/results/asap7/dir_bank/$bank_variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dir_bank/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/dir_bank/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dir_bank/shift.sdc"]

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
name = ["req_*", "rsp_*", "msg_*", "token_*", "fill_*", "ecc_*", "idle", "clear*", "mbist_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.764]
output_ns = [0.0, 0.941]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched into chains after global placement"

[[allow]]
what = "constant_output"
names = ["rsp_data[0]", "rsp_data[1]", "rsp_data[2]", "rsp_data[3]"]
reason = "a bank answers only from the directory, so the status field of its responses is always 0"

[[retimed]]
registers = ["update_target"]
reason = "synthesis re-encodes the decode stage's target way, which is only compared with constants, as one-hot"
