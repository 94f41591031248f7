# black boxes without parameters
# Slang passes every parameter, localparams too, to a black box instance, and the netlist reader of OpenROAD takes none.
foreach module $::env(SYNTH_BLACKBOXES) {
  set listing [tee -q -s result.string dump t:$module]
  set names {}
  foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $listing] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$module
  }
}
