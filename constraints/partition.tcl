if {![info exists no_input_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source [file join $sdc_dir .. budget.tcl]
set core [at_mean_arrival core_clk]
set core_period [get_property [get_clocks core_clk] period]

# every partition crossing runs from a port register through one cycle of top
# wiring into a port register. an output keeps 20% of the period inside (235 ps,
# about twice the clock-to-output and port buffer of a register at SS), so the
# outside takes 80% (941 ps). an input keeps 35% (412 ps), because a queue or
# clock-gate enable behind it sees the gate's earlier clock, so the outside takes
# 65% (764 ps). between two partitions the top wiring has
# 1176 - 35 - 235 - 412 = 494 ps.
set crossing_output [expr {round(0.8 * $core_period)}]
set crossing_input [expr {round(0.65 * $core_period)}]

proc crossing_budget {outside ports} {
  global crossing_input crossing_output
  set inputs [get_ports -filter "direction == input" $ports]
  set outputs [get_ports -filter "direction == output" $ports]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $crossing_input $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $crossing_output $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# the reset fans out to every register that has one instead of ending in a
# port register, so it keeps half the period inside
port_budget $core [expr {round(0.5 * $core_period)}] core_rst_n

# scan
# The top gives its scan ports half the period outside and a quarter for its own wire to or from the
# partition pin, so the partition keeps the last quarter inside in every mode. scan_en is held in func
# and mbist, and keeps half the period as at the top.
port_budget $core [expr {round(0.5 * $core_period)}] scan_en
port_budget $core [expr {round(0.75 * $core_period)}] {scan_in scan_out}
