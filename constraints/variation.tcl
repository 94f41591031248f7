set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the fakeram Liberty is a typical view only, so its delays get 10% each way.
# at the top the SRAMs exist only when the partitions are read flat.
set sram_cells [get_lib_cells -quiet */fakeram_*]
if {[llength $sram_cells]} {
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells
}
