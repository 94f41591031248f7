set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set views $::env(HANDOFF_VIEWS)

proc fail { text } {
  puts "HANDOFF TIMING FAIL: $text"
  exit 1
}

# netlist, parasitics and one mode's SDC of the hand-off, with nothing else of the project
if { [catch {
  foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
  read_verilog $views/$level.v
  link_design $level
  read_spef $views/${level}_SS.spef
} error] } {
  fail $error
}

# an object that the SDC names and the netlist lacks is only a warning in sta
with_output_to_variable messages {
  if { [catch { read_sdc $::views/${::level}_$::mode.sdc } error] } {
    puts "Error: $error"
  }
}
puts $messages
set unread [regexp -all -line {^(Warning|Error).*} $messages]
if { $unread } {
  fail "$unread warnings or errors while reading ${level}_$mode.sdc"
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [split $annotation \n] {
  set line [string trim $line]
  if { [regexp {^\S+/\S+$} $line] && ![string match clkload*/Y $line] } { incr unannotated }
}
if { $unannotated } {
  fail "$unannotated drivers of $level.v have no parasitics in ${level}_SS.spef"
}

# In mbist a clock gate's test enable can be held at 1, and OpenSTA passes no clock through such a gate,
# so the registers behind it are left untimed here. Only func must have every endpoint constrained.
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints }
set count 0
regexp {There are (\d+) unconstrained endpoints} $unconstrained -> count
puts "$count unconstrained endpoints in $mode"
if { $mode eq "func" && [string trim $unconstrained] ne "" } {
  puts $unconstrained
  fail "unconstrained endpoints in $mode"
}

report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "HANDOFF TIMING PASS %s %s: worst setup %.1f ps, worst hold %.1f ps at SS, read from the hand-off views" \
  $level $mode [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
