source $::env(FLOW_SCRIPTS)/clock_top.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
set ::clock_parasitics -placement
set insertion [::partition_insertion]

# partition branches
# Each partition clock pin gets a chain of its own from the clock port, run along the north margin with the
# largest clock buffer at most 60 um apart, the last one right above the pin so that the pin sees a short
# wire. Repeaters 80 um apart with the last one 66 um from the pin gave u_bank0 a clock slew of 81 ps at SS.
set repeater [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
set port [$block findBTerm core_clk]
set port_net [$port getNet]
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu }]
set margin_y [::north_margin_y]
dict for {name net_name} $::partition_clocks {
  set pin [[$block findInst $name] findITerm core_clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set pin_x [expr { $pin_x / double($dbu) }]
  set gaps [expr { int(ceil(abs($pin_x - $port_x) / 60.0)) }]
  set net $port_net
  for { set k 0 } { $k <= $gaps } { incr k } {
    set x [expr { $gaps ? $port_x + ($pin_x - $port_x) * $k / $gaps : $port_x }]
    set net [[[::clock_stage $repeater $net {} $x $margin_y clock_${name}_repeater] findITerm Y] getNet]
  }
  $pin connect $net
}

::balance_partition_clocks $insertion [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
detailed_placement
global_connect
::report_partition_clocks $insertion

source $::env(FLOW_SCRIPTS)/cts_finish.tcl
