set sdc_dir [file dirname [file normalize [info script]]]

create_clock -name core_clk -period 10000 [get_ports core_clk]
source [file join $sdc_dir .. variation.tcl]

# scan_en stays free and keeps its port budget, so its tree to every scan flop and
# clock-gate test enable is timed at the shift period
source [file join $sdc_dir ports.tcl]
