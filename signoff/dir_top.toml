# the flow variants (bank_variant, tracker_variant, top_variant) come from signoff/partitions.toml
include = ["signoff/dir_top.limits.toml", "signoff/partitions.toml"]
design = "designs/dir_top.json"

[files]
synth = "build/dir_top/results/asap7/dir_top/base/1_2_yosys.v"
odb = "build/dir_top/results/asap7/dir_top/$top_variant/6_final.odb"
gds = "build/dir_top/results/asap7/dir_top/$top_variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dir_top/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/dir_top/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dir_top/shift.sdc"]

# clocks, resets and test pins take the port drivers and loads too
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# scan ports in the functional modes take half the period of their chain's clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]

# in shift mode the functional ports keep their budgets, of which 470 ps is the least
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# bumps
# One row along the middle of the strip, a VDD and a VSS bump every 50 um (13 pairs, starting 6.776 um in from
# the west end), each a 16 um pad. A bump feeds the M9 straps of its net under its pad, at points 3.2 um apart.
[power]
sources.VDD = [
  ["M9", 16.000, 59.480], ["M9", 16.000, 62.680], ["M9", 16.000, 65.880], ["M9", 16.000, 69.080], ["M9", 16.000, 72.280],
  ["M9", 21.600, 59.480], ["M9", 21.600, 62.680], ["M9", 21.600, 65.880], ["M9", 21.600, 69.080], ["M9", 21.600, 72.280],
  ["M9", 66.400, 59.480], ["M9", 66.400, 62.680], ["M9", 66.400, 65.880], ["M9", 66.400, 69.080], ["M9", 66.400, 72.280],
  ["M9", 72.000, 59.480], ["M9", 72.000, 62.680], ["M9", 72.000, 65.880], ["M9", 72.000, 69.080], ["M9", 72.000, 72.280],
  ["M9", 116.800, 59.480], ["M9", 116.800, 62.680], ["M9", 116.800, 65.880], ["M9", 116.800, 69.080], ["M9", 116.800, 72.280],
  ["M9", 122.400, 59.480], ["M9", 122.400, 62.680], ["M9", 122.400, 65.880], ["M9", 122.400, 69.080], ["M9", 122.400, 72.280],
  ["M9", 167.200, 59.480], ["M9", 167.200, 62.680], ["M9", 167.200, 65.880], ["M9", 167.200, 69.080], ["M9", 167.200, 72.280],
  ["M9", 172.800, 59.480], ["M9", 172.800, 62.680], ["M9", 172.800, 65.880], ["M9", 172.800, 69.080], ["M9", 172.800, 72.280],
  ["M9", 217.600, 59.480], ["M9", 217.600, 62.680], ["M9", 217.600, 65.880], ["M9", 217.600, 69.080], ["M9", 217.600, 72.280],
  ["M9", 223.200, 59.480], ["M9", 223.200, 62.680], ["M9", 223.200, 65.880], ["M9", 223.200, 69.080], ["M9", 223.200, 72.280],
  ["M9", 262.400, 59.480], ["M9", 262.400, 62.680], ["M9", 262.400, 65.880], ["M9", 262.400, 69.080], ["M9", 262.400, 72.280],
  ["M9", 268.000, 59.480], ["M9", 268.000, 62.680], ["M9", 268.000, 65.880], ["M9", 268.000, 69.080], ["M9", 268.000, 72.280],
  ["M9", 273.600, 59.480], ["M9", 273.600, 62.680], ["M9", 273.600, 65.880], ["M9", 273.600, 69.080], ["M9", 273.600, 72.280],
  ["M9", 312.800, 59.480], ["M9", 312.800, 62.680], ["M9", 312.800, 65.880], ["M9", 312.800, 69.080], ["M9", 312.800, 72.280],
  ["M9", 318.400, 59.480], ["M9", 318.400, 62.680], ["M9", 318.400, 65.880], ["M9", 318.400, 69.080], ["M9", 318.400, 72.280],
  ["M9", 324.000, 59.480], ["M9", 324.000, 62.680], ["M9", 324.000, 65.880], ["M9", 324.000, 69.080], ["M9", 324.000, 72.280],
  ["M9", 363.200, 59.480], ["M9", 363.200, 62.680], ["M9", 363.200, 65.880], ["M9", 363.200, 69.080], ["M9", 363.200, 72.280],
  ["M9", 368.800, 59.480], ["M9", 368.800, 62.680], ["M9", 368.800, 65.880], ["M9", 368.800, 69.080], ["M9", 368.800, 72.280],
  ["M9", 374.400, 59.480], ["M9", 374.400, 62.680], ["M9", 374.400, 65.880], ["M9", 374.400, 69.080], ["M9", 374.400, 72.280],
  ["M9", 413.600, 59.480], ["M9", 413.600, 62.680], ["M9", 413.600, 65.880], ["M9", 413.600, 69.080], ["M9", 413.600, 72.280],
  ["M9", 419.200, 59.480], ["M9", 419.200, 62.680], ["M9", 419.200, 65.880], ["M9", 419.200, 69.080], ["M9", 419.200, 72.280],
  ["M9", 424.800, 59.480], ["M9", 424.800, 62.680], ["M9", 424.800, 65.880], ["M9", 424.800, 69.080], ["M9", 424.800, 72.280],
  ["M9", 464.000, 59.480], ["M9", 464.000, 62.680], ["M9", 464.000, 65.880], ["M9", 464.000, 69.080], ["M9", 464.000, 72.280],
  ["M9", 469.600, 59.480], ["M9", 469.600, 62.680], ["M9", 469.600, 65.880], ["M9", 469.600, 69.080], ["M9", 469.600, 72.280],
  ["M9", 475.200, 59.480], ["M9", 475.200, 62.680], ["M9", 475.200, 65.880], ["M9", 475.200, 69.080], ["M9", 475.200, 72.280],
  ["M9", 514.400, 59.480], ["M9", 514.400, 62.680], ["M9", 514.400, 65.880], ["M9", 514.400, 69.080], ["M9", 514.400, 72.280],
  ["M9", 520.000, 59.480], ["M9", 520.000, 62.680], ["M9", 520.000, 65.880], ["M9", 520.000, 69.080], ["M9", 520.000, 72.280],
  ["M9", 525.600, 59.480], ["M9", 525.600, 62.680], ["M9", 525.600, 65.880], ["M9", 525.600, 69.080], ["M9", 525.600, 72.280],
  ["M9", 564.800, 59.480], ["M9", 564.800, 62.680], ["M9", 564.800, 65.880], ["M9", 564.800, 69.080], ["M9", 564.800, 72.280],
  ["M9", 570.400, 59.480], ["M9", 570.400, 62.680], ["M9", 570.400, 65.880], ["M9", 570.400, 69.080], ["M9", 570.400, 72.280],
  ["M9", 576.000, 59.480], ["M9", 576.000, 62.680], ["M9", 576.000, 65.880], ["M9", 576.000, 69.080], ["M9", 576.000, 72.280],
  ["M9", 615.200, 59.480], ["M9", 615.200, 62.680], ["M9", 615.200, 65.880], ["M9", 615.200, 69.080], ["M9", 615.200, 72.280],
  ["M9", 620.800, 59.480], ["M9", 620.800, 62.680], ["M9", 620.800, 65.880], ["M9", 620.800, 69.080], ["M9", 620.800, 72.280],
  ["M9", 626.400, 59.480], ["M9", 626.400, 62.680], ["M9", 626.400, 65.880], ["M9", 626.400, 69.080], ["M9", 626.400, 72.280],
]
sources.VSS = [
  ["M9", 41.200, 59.480], ["M9", 41.200, 62.680], ["M9", 41.200, 65.880], ["M9", 41.200, 69.080], ["M9", 41.200, 72.280],
  ["M9", 46.800, 59.480], ["M9", 46.800, 62.680], ["M9", 46.800, 65.880], ["M9", 46.800, 69.080], ["M9", 46.800, 72.280],
  ["M9", 91.600, 59.480], ["M9", 91.600, 62.680], ["M9", 91.600, 65.880], ["M9", 91.600, 69.080], ["M9", 91.600, 72.280],
  ["M9", 97.200, 59.480], ["M9", 97.200, 62.680], ["M9", 97.200, 65.880], ["M9", 97.200, 69.080], ["M9", 97.200, 72.280],
  ["M9", 142.000, 59.480], ["M9", 142.000, 62.680], ["M9", 142.000, 65.880], ["M9", 142.000, 69.080], ["M9", 142.000, 72.280],
  ["M9", 147.600, 59.480], ["M9", 147.600, 62.680], ["M9", 147.600, 65.880], ["M9", 147.600, 69.080], ["M9", 147.600, 72.280],
  ["M9", 192.400, 59.480], ["M9", 192.400, 62.680], ["M9", 192.400, 65.880], ["M9", 192.400, 69.080], ["M9", 192.400, 72.280],
  ["M9", 198.000, 59.480], ["M9", 198.000, 62.680], ["M9", 198.000, 65.880], ["M9", 198.000, 69.080], ["M9", 198.000, 72.280],
  ["M9", 237.200, 59.480], ["M9", 237.200, 62.680], ["M9", 237.200, 65.880], ["M9", 237.200, 69.080], ["M9", 237.200, 72.280],
  ["M9", 242.800, 59.480], ["M9", 242.800, 62.680], ["M9", 242.800, 65.880], ["M9", 242.800, 69.080], ["M9", 242.800, 72.280],
  ["M9", 248.400, 59.480], ["M9", 248.400, 62.680], ["M9", 248.400, 65.880], ["M9", 248.400, 69.080], ["M9", 248.400, 72.280],
  ["M9", 287.600, 59.480], ["M9", 287.600, 62.680], ["M9", 287.600, 65.880], ["M9", 287.600, 69.080], ["M9", 287.600, 72.280],
  ["M9", 293.200, 59.480], ["M9", 293.200, 62.680], ["M9", 293.200, 65.880], ["M9", 293.200, 69.080], ["M9", 293.200, 72.280],
  ["M9", 298.800, 59.480], ["M9", 298.800, 62.680], ["M9", 298.800, 65.880], ["M9", 298.800, 69.080], ["M9", 298.800, 72.280],
  ["M9", 338.000, 59.480], ["M9", 338.000, 62.680], ["M9", 338.000, 65.880], ["M9", 338.000, 69.080], ["M9", 338.000, 72.280],
  ["M9", 343.600, 59.480], ["M9", 343.600, 62.680], ["M9", 343.600, 65.880], ["M9", 343.600, 69.080], ["M9", 343.600, 72.280],
  ["M9", 349.200, 59.480], ["M9", 349.200, 62.680], ["M9", 349.200, 65.880], ["M9", 349.200, 69.080], ["M9", 349.200, 72.280],
  ["M9", 388.400, 59.480], ["M9", 388.400, 62.680], ["M9", 388.400, 65.880], ["M9", 388.400, 69.080], ["M9", 388.400, 72.280],
  ["M9", 394.000, 59.480], ["M9", 394.000, 62.680], ["M9", 394.000, 65.880], ["M9", 394.000, 69.080], ["M9", 394.000, 72.280],
  ["M9", 399.600, 59.480], ["M9", 399.600, 62.680], ["M9", 399.600, 65.880], ["M9", 399.600, 69.080], ["M9", 399.600, 72.280],
  ["M9", 438.800, 59.480], ["M9", 438.800, 62.680], ["M9", 438.800, 65.880], ["M9", 438.800, 69.080], ["M9", 438.800, 72.280],
  ["M9", 444.400, 59.480], ["M9", 444.400, 62.680], ["M9", 444.400, 65.880], ["M9", 444.400, 69.080], ["M9", 444.400, 72.280],
  ["M9", 450.000, 59.480], ["M9", 450.000, 62.680], ["M9", 450.000, 65.880], ["M9", 450.000, 69.080], ["M9", 450.000, 72.280],
  ["M9", 489.200, 59.480], ["M9", 489.200, 62.680], ["M9", 489.200, 65.880], ["M9", 489.200, 69.080], ["M9", 489.200, 72.280],
  ["M9", 494.800, 59.480], ["M9", 494.800, 62.680], ["M9", 494.800, 65.880], ["M9", 494.800, 69.080], ["M9", 494.800, 72.280],
  ["M9", 500.400, 59.480], ["M9", 500.400, 62.680], ["M9", 500.400, 65.880], ["M9", 500.400, 69.080], ["M9", 500.400, 72.280],
  ["M9", 539.600, 59.480], ["M9", 539.600, 62.680], ["M9", 539.600, 65.880], ["M9", 539.600, 69.080], ["M9", 539.600, 72.280],
  ["M9", 545.200, 59.480], ["M9", 545.200, 62.680], ["M9", 545.200, 65.880], ["M9", 545.200, 69.080], ["M9", 545.200, 72.280],
  ["M9", 550.800, 59.480], ["M9", 550.800, 62.680], ["M9", 550.800, 65.880], ["M9", 550.800, 69.080], ["M9", 550.800, 72.280],
  ["M9", 590.000, 59.480], ["M9", 590.000, 62.680], ["M9", 590.000, 65.880], ["M9", 590.000, 69.080], ["M9", 590.000, 72.280],
  ["M9", 595.600, 59.480], ["M9", 595.600, 62.680], ["M9", 595.600, 65.880], ["M9", 595.600, 69.080], ["M9", 595.600, 72.280],
  ["M9", 601.200, 59.480], ["M9", 601.200, 62.680], ["M9", 601.200, 65.880], ["M9", 601.200, 69.080], ["M9", 601.200, 72.280],
  ["M9", 640.400, 59.480], ["M9", 640.400, 62.680], ["M9", 640.400, 65.880], ["M9", 640.400, 69.080], ["M9", 640.400, 72.280],
  ["M9", 646.000, 59.480], ["M9", 646.000, 62.680], ["M9", 646.000, 65.880], ["M9", 646.000, 69.080], ["M9", 646.000, 72.280],
]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/fakeram_32x46.sv"]

[[macro]]
name = "dir_bank"
lef = "build/dir_bank/results/asap7/dir_bank/$bank_variant/dir_bank.lef"
gds = "build/dir_bank/results/asap7/dir_bank/$bank_variant/6_final.gds"
lib = { slow = "build/dir_bank/results/asap7/dir_bank/$bank_variant/dir_bank_slow.lib", typical = "build/dir_bank/results/asap7/dir_bank/$bank_variant/dir_bank_typ.lib", fast = "build/dir_bank/results/asap7/dir_bank/$bank_variant/dir_bank_fast.lib" }

[[macro]]
name = "dir_tracker"
lef = "build/dir_tracker/results/asap7/dir_tracker/$tracker_variant/dir_tracker.lef"
gds = "build/dir_tracker/results/asap7/dir_tracker/$tracker_variant/6_final.gds"
lib = { slow = "build/dir_tracker/results/asap7/dir_tracker/$tracker_variant/dir_tracker_slow.lib", typical = "build/dir_tracker/results/asap7/dir_tracker/$tracker_variant/dir_tracker_typ.lib", fast = "build/dir_tracker/results/asap7/dir_tracker/$tracker_variant/dir_tracker_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched into chains after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous core reset, released through dir_reset_sync on core_clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous ring reset, released through dir_reset_sync on ring_clk"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers in shift mode, and the tester holds both resets inactive"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_crossing.ring_request*", "u_reg_crossing.acknowledge*"]
reason = "request and acknowledge of the four-phase register crossing, each through a dir_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_crossing.held_*", "u_reg_crossing.response_*", "u_ring_node.held_address"]
reason = "request and answer words held still from before the request or acknowledge rises until the handshake ends; synthesis names the answer registers after the response outputs that they drive, and merges the crossing's held address with the ring node's, which loads the same address on the same take, under either name"

[[crossing]]
scheme = "static"
from = ["u_tracker.rsp_data[0]", "u_tracker.rsp_data[1]", "u_tracker.rsp_data[2]", "u_tracker.rsp_data[3]",
  "u_bank0.rsp_data[0]", "u_bank0.rsp_data[1]", "u_bank0.rsp_data[2]", "u_bank0.rsp_data[3]", "u_bank1.rsp_data[0]",
  "u_bank1.rsp_data[1]", "u_bank1.rsp_data[2]", "u_bank1.rsp_data[3]", "u_bank2.rsp_data[0]", "u_bank2.rsp_data[1]",
  "u_bank2.rsp_data[2]", "u_bank2.rsp_data[3]", "u_bank3.rsp_data[0]", "u_bank3.rsp_data[1]", "u_bank3.rsp_data[2]",
  "u_bank3.rsp_data[3]", "u_tracker.cxl_m2s_req_data[0]", "u_tracker.cxl_m2s_req_data[1]",
  "u_tracker.cxl_m2s_req_data[2]", "u_tracker.cxl_m2s_req_data[3]", "u_tracker.cxl_m2s_req_data[4]",
  "u_tracker.cxl_m2s_req_data[5]", "u_tracker.cxl_m2s_req_data[6]", "u_tracker.cxl_m2s_req_data[58]",
  "u_tracker.cxl_m2s_req_data[59]", "u_tracker.cxl_m2s_req_data[60]", "u_tracker.cxl_m2s_req_data[61]",
  "u_tracker.cxl_m2s_req_data[62]", "u_tracker.cxl_m2s_req_data[63]", "u_tracker.cxl_m2s_req_data[64]",
  "u_tracker.cxl_m2s_req_data[65]", "u_tracker.cxl_m2s_req_data[66]", "u_tracker.cxl_m2s_req_data[67]",
  "u_tracker.cxl_m2s_req_data[68]", "u_tracker.cxl_m2s_req_data[71]", "u_tracker.cxl_m2s_req_data[72]",
  "u_tracker.cxl_m2s_req_data[73]", "u_tracker.cxl_m2s_req_data[74]", "u_tracker.cxl_m2s_req_data[75]",
  "u_tracker.cxl_m2s_req_data[77]", "u_tracker.cxl_m2s_req_data[78]", "u_tracker.cxl_m2s_req_data[79]"]
reason = "the partitions drive the status bits of their responses and the fixed M2S header fields (LD-ID, TC, spare, upper Tag bits, SnpType, MetaField, MemOpcode bits 3 to 1) from tie cells, so their timing views have no arc to those pins and the bits never change"

[[coverage.exclude]]
module = "dir_bist_seq"
text = ["default: begin"]
reason = "the state register is only ever loaded with the codes 0 to 4, so no input reaches the other three codes"

[[coverage.exclude]]
module = "dir_bist_seq"
text = ["if (cycles != '1) begin"]
reason = "cycles counts only while the memory test and the clear after it run, which always end after 2,825 cycles, far short of the 65,535 that saturate it"

[[coverage.exclude]]
module = "dir_mbist_ctrl"
text = ["read_data[k] != {DATA_BITS{check_value[2]}}"]
reason = "a read mismatch needs a faulty memory, and the SRAM simulation models have no faults, nor does any functional port reach a macro while the test mux is switched"

[[coverage.exclude]]
module = "dir_bank_update"
text = ["end else if (unused != '0) begin"]
reason = "every read that hits or installs a way leaves at least one other way with its not-recently-used bit set, and fills, notices and repairs never clear the bits, so a set with no free way always has a bit set"
