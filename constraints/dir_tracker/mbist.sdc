set sdc_dir [file dirname [file normalize [info script]]]

create_clock -name core_clk -period 1176 [get_ports core_clk]
source [file join $sdc_dir .. variation.tcl]

# no shift in memory test mode
set_case_analysis 0 [get_ports scan_en]

# ASAP7 flops drive only QN, so the test_select register of dir_mbist_ctrl is
# held through its inverse
set test_select_qn [get_pins -of_objects [get_cells -hierarchical *test_select*] -filter "lib_pin_name == QN"]
# test_select high, so dir_mbist_ctrl drives every SRAM input
set_case_analysis 0 $test_select_qn

source [file join $sdc_dir ports.tcl]
