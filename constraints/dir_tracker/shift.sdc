set sdc_dir [file dirname [file normalize [info script]]]

create_clock -name core_clk -period 10000 [get_ports core_clk]
source [file join $sdc_dir .. variation.tcl]

# every scan flop takes its scan input and every clock gate is open in shift mode
set_case_analysis 1 [get_ports scan_en]

source [file join $sdc_dir ports.tcl]
