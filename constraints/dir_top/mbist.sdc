set sdc_dir [file dirname [file normalize [info script]]]

create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
source [file join $sdc_dir .. variation.tcl]

# the reset synchronizers are not bypassed in memory test mode
set_case_analysis 0 [get_ports test_mode]
# no shift in memory test mode
set_case_analysis 0 [get_ports scan_en]

# the SRAM test select registers are seen only when the partitions are read
# flat. ASAP7 flops drive only QN, so each is held through its inverse.
set test_select_qn [get_pins -quiet -of_objects [get_cells -quiet -hierarchical *test_select*] -filter "lib_pin_name == QN"]
if {[llength $test_select_qn]} {
  # test_select high, so dir_mbist_ctrl drives every SRAM input
  set_case_analysis 0 $test_select_qn
}

source [file join $sdc_dir ports.tcl]
source [file join $sdc_dir crossings.tcl]
