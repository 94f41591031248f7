# partition clocks balanced again on the global routes
# The branches were balanced on placement estimates, and the routed database then clocked u_bank0's
# registers 66 ps after the top's at SS, where the tree stage had them 9 ps before. The global routes came
# within 20 ps of the routed figures, so stages are added here on their estimates before the last repair.
source $::env(FLOW_SCRIPTS)/clock_top.tcl
set_propagated_clock [all_clocks]
set ::clock_parasitics -global_routing
set insertion [::partition_insertion]

# the buffer of the delay stages that the tree stage added
set delay_stage [[ord::get_db_block] findInst clock_register_delay0]
if { $delay_stage eq "NULL" } {
  utl::error FLW 155 "no register delay stage from the tree stage to copy"
}

::balance_partition_clocks $insertion [$delay_stage getMaster]
global_route -start_incremental
detailed_placement
global_route -end_incremental
global_connect
::report_partition_clocks $insertion

# The resizer stopped with EST-0104 (inconsistent parasitics state) in the repair below unless the estimate
# is taken back to placement first. The repair estimates the global routes again itself.
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/grt_repair.tcl

# slew repair for the routed wires
# Long nets over the partitions came out of detailed routing with 24 to 39% more slew than on their global
# routes (place4870/Y 281 ps estimated, 391 ps routed, in the release run), so they are repaired again 35%
# below the limit, and setup and hold after them. The estimate goes back to placement first, as above.
# Each round's buffers and legalization change the global routes, and the next round finds what they broke:
# in a trial on the global routes with the limit on every pin, 86 pins were over 208 ps before the first of
# three rounds, 22 after it and 4 after the second.
estimate_parasitics -placement
estimate_parasitics -global_routing
foreach round {1 2 3} {
  utl::report "slew repair round $round"
  global_route -start_incremental
  repair_design -slew_margin 35 -verbose
  repair_timing_helper
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
global_connect

# loads that the slew repair left over its target, split from their drivers by buffers at most 60 um apart
# The estimate goes back to placement first, as above: without it the split stopped with EST-0104.
source $::env(FLOW_SCRIPTS)/split_slow_loads.tcl
estimate_parasitics -placement
estimate_parasitics -global_routing
global_route -start_incremental
::split_slow_loads 208 60
repair_timing_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
global_connect

# drivers that the slew repair left over its target
# After one round of the repair, 64 drivers were still over 208 ps on the global routes (place4734/Y 255 ps,
# a BUFx3 on 223 um along the banks' edge, where its mid-way buffers were legalized away); each driver left
# over the target is moved up its own family until it is under the same target, 35% below the 320 ps limit.
source $::env(FLOW_SCRIPTS)/upsize_drivers.tcl
estimate_parasitics -placement
estimate_parasitics -global_routing
global_route -start_incremental
::upsize_slow_drivers 208
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
global_connect
report_check_types -max_slew -violators
