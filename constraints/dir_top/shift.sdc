set sdc_dir [file dirname [file normalize [info script]]]

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
source [file join $sdc_dir .. variation.tcl]

# test_mode bypasses both reset synchronizers in shift mode, so no register is reset
set_case_analysis 1 [get_ports test_mode]
# every scan flop takes its scan input and every clock gate is open in shift mode
set_case_analysis 1 [get_ports scan_en]

source [file join $sdc_dir ports.tcl]
source [file join $sdc_dir crossings.tcl]
