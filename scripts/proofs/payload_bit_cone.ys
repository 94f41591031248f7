# fan-out of the payload SRAM's read data, bit by bit, to the tracker's outputs
read_verilog -sv -lib scripts/proofs/macro_boxes.v
read_slang --top dir_tracker --single-unit --compat vcs --ignore-timing --ignore-assertions -Irtl rtl/dir_pkg.sv rtl/dir_tracker.sv rtl/dir_tracker_arbiter.sv rtl/dir_tracker_first.sv rtl/dir_tracker_queue.sv rtl/dir_clock_gate.sv rtl/dir_mbist_ctrl.sv rtl/dir_sram_32x46.sv
hierarchy -top dir_tracker
proc
flatten
memory -nomap
memory_map
opt_clean
techmap
opt_clean
splitnets -ports
select -assert-none t:$mem* t:$memrd* t:$memwr*
select -assert-count 46 w:payload_read_data?*?

# bits 45 to 22, which hold constant zeros, and bit 3, a host tag bit that responses and replays carry
tee -q -o build/proofs/payload_bit/cone_upper.txt select -list w:payload_read_data?2[2-9]? w:payload_read_data?3[0-9]? %u w:payload_read_data?4[0-5]? %u %co* o:* %i
tee -q -o build/proofs/payload_bit/cone_tag.txt select -list w:payload_read_data?3? %co* o:* %i
