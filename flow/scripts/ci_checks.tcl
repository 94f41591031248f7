source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set failures 0

proc verdict { ok name detail } {
  upvar failures failures
  puts "[expr { $ok ? {PASS} : {FAIL} }] $name: $detail"
  if { !$ok } {
    incr failures
  }
}

# constraints that match nothing
# The committed SDC is read afresh, because the flow's own copy has already dropped what did not match.
tee -quiet -variable sdc_log [list read_sdc $::env(SDC_FILE)]
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $sdc_log]
set other [regexp -all -line {^\[(WARNING|ERROR) STA-\d+\]} $sdc_log]
verdict [expr { $other == 0 }] "constraints" \
  "$unmatched names that match nothing, $other warnings in all while reading [file tail $::env(SDC_FILE)]"
if { $other } {
  puts $sdc_log
}

# unconstrained endpoints
estimate_parasitics -placement
tee -quiet -variable setup_log { check_setup -verbose -unconstrained_endpoints }
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} $setup_log -> unconstrained
verdict [expr { $unconstrained == 0 }] "endpoints" "$unconstrained unconstrained"
if { $unconstrained } {
  puts [join [lrange [split $setup_log \n] 0 20] \n]
}

# macros: placed, fixed, inside the core, clear of each other and of the rows
proc overlap { a b } {
  expr { min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin])
    && min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin]) }
}
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend illegal "[$inst getName] is [$inst getPlacementStatus]"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend illegal "[$inst getName] leaves the core"
  }
  foreach other $macros {
    if { $other ne $inst && [overlap $box [$other getBBox]] } {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    if { [overlap $box [$row getBBox]] } {
      lappend illegal "[$inst getName] covers row [$row getName]"
      break
    }
  }
}
verdict [expr { [llength $illegal] == 0 }] "macros" \
  "[llength $macros] macros, [llength $illegal] illegal[expr { [llength $illegal] ? ", first: [lindex $illegal 0]" : "" }]"

# supply connections
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      incr unconnected
    }
  }
}
verdict [expr { $unconnected == 0 }] "supply pins" "$unconnected supply pins on no net"
foreach net {VDD VSS} {
  set result [catch { tee -quiet -variable grid_log [list check_power_grid -net $net] } message]
  verdict [expr { $result == 0 }] "grid $net" \
    [expr { $result ? "[llength [regexp -all -inline -line {^\[WARNING PSM-\d+\]} $grid_log]] warnings, $message" : "connected" }]
  if { $result } {
    puts [join [lrange [split $grid_log \n] 0 10] \n]
  }
}

if { $failures } {
  utl::error FLW 131 "$failures CI checks failed on $::env(CHECK_ODB)"
}
puts "CI checks passed on $::env(CHECK_ODB)"
