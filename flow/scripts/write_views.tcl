source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb
source $::env(LAYER_PARASITICS_FILE)

# the view SDC has no input drivers, which write_timing_model would count into every arc
read_sdc [file join [file dirname $::env(SDC_FILE)] view.sdc]
set spef [file join $::env(RESULTS_DIR) 6_final.spef]
if { [string match 6_* $::env(VIEW_STAGE)] && [file exists $spef] } {
  read_spef -corner $::env(CORNERS) $spef
} else {
  estimate_parasitics -placement
}
if { ![string match 3_* $::env(VIEW_STAGE)] } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# one corner a session, so that each view takes its own clock-to-output
set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
