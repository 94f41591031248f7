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

# scan_en also reaches the ring_clk flops, whose hold the core-clock budget leaves unchecked across the
# crossing, so it takes a minimum delay against ring_clk too. Its setup into them is bounded by the
# crossing's maximum delay of one period. The flow leaves this out, because OpenSTA loses a second input
# delay with a reference pin on one port when the SDC is read again after repair.
set_input_delay {*}$ring -add_delay -min 0 [get_ports scan_en]
