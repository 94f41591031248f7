source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_SDC)

# parasitics of the stage, the extracted SPEF once routed
set stage $::env(REPORT_STAGE)
set spef [file join $::env(RESULTS_DIR) 6_final.spef]
if { [string match 6_* $stage] && [file exists $spef] } {
  foreach scene [sta::scenes] {
    read_spef -corner $scene $spef
  }
} elseif { [string match 5_* $stage] || [string match 6_* $stage] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
if { ![string match 3_* $stage] } {
  set_propagated_clock [all_clocks]
}

set report [file join $::env(REPORTS_DIR) $::env(REPORT_STAGE).summary.rpt]
set stream [open $report w]

# setup at SS, hold at SS and FF
foreach corner {slow fast} {
  puts $stream [format "%s setup wns %.3f ns, tns %.3f ns" $corner \
    [expr { [sta::worst_slack -corner $corner -max] / 1e3 }] \
    [expr { [sta::total_negative_slack -corner $corner -max] / 1e3 }]]
  puts $stream [format "%s hold wns %.3f ns, tns %.3f ns" $corner \
    [expr { [sta::worst_slack -corner $corner -min] / 1e3 }] \
    [expr { [sta::total_negative_slack -corner $corner -min] / 1e3 }]]
}

# functional mode alone
# The flow's SDC leaves scan_en free so that shift paths get repaired, and at the top its budget
# into the partitions' scan_en pins cannot close at the functional period.
set_case_analysis 0 [get_ports scan_en]
puts $stream [format "slow setup with scan_en at 0: wns %.3f ns, tns %.3f ns" \
  [expr { [sta::worst_slack -corner slow -max] / 1e3 }] \
  [expr { [sta::total_negative_slack -corner slow -max] / 1e3 }]]
tee -file $report.functional -quiet { report_checks -path_delay max -corner slow -group_path_count 10 -format summary }
tee -file $report.functional -append -quiet { report_checks -path_delay max -corner slow -fields {slew capacitance fanout} -digits 3 }
unset_case_analysis [get_ports scan_en]

# area, cells and threshold voltages
set block [ord::get_db_block]
set cells 0
set cell_area 0
set macro_area 0
set flavors {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / [$block getDbUnitsPerMicron] ** 2 }]
  if { [$master getType] eq "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { [string match TAPCELL* [$master getName]] } {
    continue
  }
  incr cells
  set cell_area [expr { $cell_area + $area }]
  regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor
  dict incr flavors $flavor
}
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / [$block getDbUnitsPerMicron] ** 2 }]
puts $stream [format "cells %d, cell area %.1f um2, macro area %.1f um2, utilization %.1f%%" \
  $cells $cell_area $macro_area [expr { 100 * ($cell_area + $macro_area) / $core_area }]]
dict for {flavor count} $flavors {
  puts $stream [format "vt %s %d cells, %.1f%%" $flavor $count [expr { 100.0 * $count / $cells }]]
}
close $stream

# worst paths at SS
tee -file $report -append -quiet { report_checks -path_delay max -corner slow -group_path_count 10 -format summary }
tee -file $report -append -quiet { report_checks -path_delay max -corner slow -fields {slew capacitance fanout} -digits 3 }
tee -file $report -append -quiet { report_checks -path_delay min -corner fast -group_path_count 5 -format summary }
puts [exec cat $report]
