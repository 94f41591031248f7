include = "signoff/dir_top.limits.toml"
design = "designs/dir_top.json"

[files]
synth = "build/dir_top/results/asap7/dir_top/base/1_2_yosys.v"
odb = "build/dir_top/results/asap7/dir_top/base/6_final.odb"
gds = "build/dir_top/results/asap7/dir_top/base/6_final.gds"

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

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/fakeram_32x46.sv"]

[[macro]]
name = "dir_bank"
lef = "build/dir_bank/results/asap7/dir_bank/base/dir_bank.lef"
gds = "build/dir_bank/results/asap7/dir_bank/base/6_final.gds"
lib = { slow = "build/dir_bank/results/asap7/dir_bank/base/dir_bank_slow.lib", typical = "build/dir_bank/results/asap7/dir_bank/base/dir_bank_typ.lib", fast = "build/dir_bank/results/asap7/dir_bank/base/dir_bank_fast.lib" }

[[macro]]
name = "dir_tracker"
lef = "build/dir_tracker/results/asap7/dir_tracker/base/dir_tracker.lef"
gds = "build/dir_tracker/results/asap7/dir_tracker/base/6_final.gds"
lib = { slow = "build/dir_tracker/results/asap7/dir_tracker/base/dir_tracker_slow.lib", typical = "build/dir_tracker/results/asap7/dir_tracker/base/dir_tracker_typ.lib", fast = "build/dir_tracker/results/asap7/dir_tracker/base/dir_tracker_fast.lib" }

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
from = ["u_reg_crossing.held_*", "u_reg_crossing.answer_*"]
reason = "request and answer words held still from before the request or acknowledge rises until the handshake ends"

[[coverage.exclude]]
module = "dir_bist_seq"
text = ["default: begin"]
reason = "the state register is only ever loaded with the codes 0 to 4, so no input reaches the other three codes"

[[coverage.exclude]]
module = "dir_bist_seq"
text = ["if (cycles != '1) begin"]
reason = "cycles counts only while the memory test and the clear after it run, which always end after about 2,830 cycles, far short of the 65,535 that saturate it"

[[coverage.exclude]]
module = "dir_mbist_ctrl"
text = ["read_data[k] != {DATA_BITS{check_value[2]}}"]
reason = "a read mismatch needs a faulty memory, and the SRAM simulation models have no faults, nor does any functional port reach a macro while the test mux is switched"

[[coverage.exclude]]
module = "dir_bank_update"
text = ["end else if (unused != '0) begin"]
reason = "every read that hits or installs a way leaves at least one other way with its not-recently-used bit set, and fills, notices and repairs never clear the bits, so a set with no free way always has a bit set"
