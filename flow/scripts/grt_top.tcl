source $::env(FLOW_SCRIPTS)/scan_out_buffers.tcl

# M6 and M7 offered in full
# The global router counts half of the M6 tracks over a partition, because the partitions' views obstruct
# M5 below them. With the platform's adjustment of 0.25 the 590 nets that cross u_bank1 and u_bank2 then
# found about 3 tracks in each 0.57 um cell there, and 30 iterations left thousands of overflows.
# Detailed routing uses every M6 track that the supply stacks leave free.
set_global_routing_layer_adjustment M6 0
set_global_routing_layer_adjustment M7 0
