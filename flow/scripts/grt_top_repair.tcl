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
estimate_parasitics -placement
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 35 -verbose
repair_timing_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
global_connect
