set sdc_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $sdc_dir ports.tcl]]} {
  # the flow reads a copy of this file from its results folder
  set sdc_dir [file dirname [file normalize $::env(SDC_FILE)]]
}

create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
source [file join $sdc_dir .. variation.tcl]

# the reset synchronizers are not bypassed in functional mode
set_case_analysis 0 [get_ports test_mode]

# the flow reads only this file, so outside sign-off the scan enable stays
# free and shift paths get hold repair
if {[info exists ::SIGNOFF_MODE]} {
  # no shift in functional mode
  set_case_analysis 0 [get_ports scan_en]
}

# the SRAM test select registers are seen only when the partitions are read
# flat. ASAP7 flops drive only QN, so each is held through its inverse.
set test_select_qn [get_pins -quiet -of_objects [get_cells -quiet -hierarchical *test_select*] -filter "lib_pin_name == QN"]
if {[llength $test_select_qn] && [info exists ::SIGNOFF_MODE]} {
  # test_select low, so the SRAMs take the partitions' own address, data and enables
  set_case_analysis 1 $test_select_qn
}

source [file join $sdc_dir ports.tcl]
source [file join $sdc_dir crossings.tcl]
