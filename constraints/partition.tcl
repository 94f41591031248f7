if {![info exists no_input_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source [file join $sdc_dir .. budget.tcl]
set core [at_mean_arrival core_clk]
set core_period [get_property [get_clocks core_clk] period]

# every partition crossing runs from a port register through one cycle of top
# wiring into a port register. the partition keeps 20% of the period (235 ps,
# 200 ps after uncertainty), about twice the clock-to-output or input buffer
# and setup of a port register beside its pin at SS, and the outside takes 80%
# (941 ps). between two partitions the top wiring has 1176 - 35 - 2 * 200 = 741 ps.
set crossing [expr {round(0.8 * $core_period)}]

# the reset fans out to every register that has one instead of ending in a
# port register, so it keeps half the period inside
port_budget $core [expr {round(0.5 * $core_period)}] core_rst_n

# scan, half the period as at the top
port_budget $core [expr {round(0.5 * $core_period)}] {scan_en scan_in scan_out}
