# port budgets from the routed tree
# The SDC written after the tree stage names the register that was nearest the mean clock arrival on
# placement parasitics. On global routes the mean moved by 50 ps at SS, and an input hold check read 33 ps
# better against that register than against the mean. The SDC is read again on the global routes, and
# setup and hold are repaired once more.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
global_connect
