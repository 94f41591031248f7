# the functional constraints with 1 ns of setup uncertainty on core_clk, more
# than any path has to spare, so flat_timing.tcl must fail
source [file join [file dirname [file normalize [info script]]] .. .. constraints dir_top func.sdc]
set_clock_uncertainty -setup 1000 [get_clocks core_clk]
