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
} else {
  # scan_en only switches in shift, whose 100 MHz clock gives it eight core
  # periods. timed at one, its tree across the strip missed by 0.43 ns once
  # the top registers were delayed to the partitions' insertion, and repair
  # chased 884 scan enables. hold keeps the single-cycle check.
  set_multicycle_path 8 -setup -from [get_ports scan_en]
  set_multicycle_path 7 -hold -from [get_ports scan_en]
  # the ring_clk flops take scan_en across the clock crossing, whose bound
  # of one core period would otherwise hold it there
  set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk] \
    [expr {8 * [get_property [get_clocks core_clk] period]}]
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
