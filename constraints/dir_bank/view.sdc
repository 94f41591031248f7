# the top's timing views are written without input drivers, because
# write_timing_model would count the driver into every arc
set no_input_drivers 1
source [file join [file dirname [file normalize [info script]]] func.sdc]
