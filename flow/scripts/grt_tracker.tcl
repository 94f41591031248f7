# the tracker's step before global routing: chain-end buffers, then the global-route capacity
source [file join [file dirname [file normalize [info script]]] scan_out_buffers.tcl]
source [file join [file dirname [file normalize [info script]]] grt_layers_tracker.tcl]

# slew repair on global routes
# In run 5 the scan-enable pins of the slot_next registers met the 20% margin on global routes and came out of
# detailed routing at 317 ps (SS) and 336 ps (FF) against 320, about 24% over their global-route slew. The
# repairs of this stage therefore aim 30% below the limit.
set ::env(SLEW_MARGIN) 30
