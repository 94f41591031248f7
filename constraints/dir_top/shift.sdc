set sdc_dir [file dirname [file normalize [info script]]]

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
source [file join $sdc_dir .. variation.tcl]

# test_mode bypasses both reset synchronizers in shift mode, so no register is reset
set_case_analysis 1 [get_ports test_mode]
# scan_en stays free and keeps its port budgets, so its tree across the strip to the
# partitions' pins and to every scan flop and clock-gate test enable is timed at the shift period

source [file join $sdc_dir ports.tcl]
source [file join $sdc_dir crossings.tcl]
