set sdc_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $sdc_dir ports.tcl]]} {
  # the flow reads a copy of this file from its results folder
  set sdc_dir [file dirname [file normalize $::env(SDC_FILE)]]
}

create_clock -name core_clk -period 1176 [get_ports core_clk]
source [file join $sdc_dir .. variation.tcl]

# the flow reads only this file, so outside sign-off the scan enable and the
# SRAM test select stay free and shift and memory test paths get hold repair.
# ASAP7 flops drive only QN, so the test_select register of dir_mbist_ctrl is
# held through its inverse.
set test_select_qn [get_pins -of_objects [get_cells -hierarchical *test_select*] -filter "lib_pin_name == QN"]
if {[info exists ::SIGNOFF_MODE]} {
  # no shift in functional mode
  set_case_analysis 0 [get_ports scan_en]
  # test_select low, so the SRAMs take the bank's own address, data and enables
  set_case_analysis 1 $test_select_qn
}

source [file join $sdc_dir ports.tcl]
