set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(HANDOFF_CORNER)
set work $::env(HANDOFF_WORK)
set failures {}

proc fail { text } {
  puts "HANDOFF TOP FAIL: $text"
  exit 1
}

# views
if { [catch {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $::env(HANDOFF_LEF)
  foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
  read_liberty $::env(HANDOFF_LIB)
} error] } {
  fail $error
}
set master [[ord::get_db] findMaster dir_top]
if { $master eq "NULL" } { fail "$::env(HANDOFF_LEF) has no macro dir_top" }
if { ![$master isBlock] } { fail "dir_top is of class [$master getType], not BLOCK" }
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr { double([$master getWidth]) / $dbu }]
set height [expr { double([$master getHeight]) / $dbu }]
puts [format "LEF macro dir_top: %.3f x %.3f um, %d pins" $width $height [llength [$master getMTerms]]]

# LEF pins with their shapes
set lef_signals {}
foreach term [$master getMTerms] {
  if { [$term getSigType] in {POWER GROUND} } { continue }
  set shapes 0
  foreach pin [$term getMPins] { incr shapes [llength [$pin getGeometry]] }
  if { !$shapes } { lappend failures "LEF pin [$term getName] has no shape" }
  lappend lef_signals [$term getName]
}
set cell [get_lib_cells */dir_top]
if { [llength $cell] != 1 } { fail "$::env(HANDOFF_LIB) does not hold one cell dir_top" }
set supplies {}
foreach term [$master getMTerms] {
  if { [$term getSigType] in {POWER GROUND} } { lappend supplies [$term getName] }
}
if { [lsort $supplies] ne {VDD VSS} } { lappend failures "LEF supply pins are [lsort $supplies], not VDD and VSS" }

# every Liberty pin bit has a LEF pin with a shape, and the other way round, before a link that would crash on it
set lib_names [lmap port [get_lib_pins -of_objects $cell] { regsub {^.*/} [get_full_name $port] {} }]
set buses [lsort -unique [lmap name $lib_names { if { ![regexp {^(.*)\[\d+\]$} $name -> bus] } continue; set bus }]]
set lib_signals [lmap name $lib_names { if { $name in $buses || $name in $supplies } continue; set name }]
set lef_only [lsort [lmap name $lef_signals { if { $name in $lib_signals } continue; set name }]]
set lib_only [lsort [lmap name $lib_signals { if { $name in $lef_signals } continue; set name }]]
if { [llength $lef_only] } { lappend failures "[llength $lef_only] LEF pins are not in the Liberty cell: [lrange $lef_only 0 4]" }
if { [llength $lib_only] } { lappend failures "[llength $lib_only] Liberty pins are not in the LEF: [lrange $lib_only 0 4]" }
puts "pins: [llength $lef_signals] LEF signal pins, [llength $lib_signals] Liberty pin bits"
if { [llength $failures] } {
  foreach failure $failures { puts "error: $failure" }
  fail "[llength $failures] errors in the views"
}

# wrapper with one register before and one after the top
set wrapper $work/handoff_wrapper_$corner.v
set stream [open $wrapper w]
puts $stream "module handoff_wrapper (clk, d, q);
  input clk;
  input d;
  output q;
  wire request;
  wire response;
  DFFHQNx1_ASAP7_75t_L launch (.CLK(clk), .D(d), .QN(request));
  dir_top u_dir_top (.core_clk(clk), .ha_req_valid(request), .ha_rsp_valid(response));
  DFFHQNx1_ASAP7_75t_L capture (.CLK(clk), .D(response), .QN(q));
endmodule"
close $stream
if { [catch {
  read_verilog $wrapper
  link_design handoff_wrapper
} error] } {
  fail $error
}

# floorplan with the top as a fixed macro and the two registers beside its pins
set margin 20
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr { $width + 2 * $margin }] [expr { $height + 2 * $margin }]] \
  -core_area [list 2 2 [expr { $width + 2 * $margin - 2 }] [expr { $height + 2 * $margin - 2 }]]
place_inst -name u_dir_top -origin [list $margin $margin] -orientation R0 -status FIRM
set block [ord::get_db_block]
proc pin_centre { master name dbu } {
  if { [$master findMTerm $name] eq "NULL" } { fail "the LEF has no pin $name" }
  set box [[lindex [[$master findMTerm $name] getMPins] 0] getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
}
lassign [pin_centre $master ha_req_valid $dbu] x y
puts [format "ha_req_valid at %.3f %.3f um of the macro" $x $y]
place_inst -name launch -location [list [expr { $margin + $x }] [expr { $margin + $height + 5 }]] -status PLACED
lassign [pin_centre $master ha_rsp_valid $dbu] x y
puts [format "ha_rsp_valid at %.3f %.3f um of the macro" $x $y]
place_inst -name capture -location [list [expr { $margin + $x }] [expr { $margin + $height + 5 }]] -status PLACED
detailed_placement
if { [catch { check_placement -verbose } error] } {
  lappend failures "placement: $error"
}
set inst [$block findInst u_dir_top]
set box [$inst getBBox]
puts [format "u_dir_top placed at %.3f %.3f to %.3f %.3f um, %s" [expr { double([$box xMin]) / $dbu }] \
  [expr { double([$box yMin]) / $dbu }] [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMax]) / $dbu }] \
  [$inst getPlacementStatus]]

# one port path in and one out
create_clock -name core_clk -period 1176 [get_ports clk]
set_input_delay 0 -clock core_clk [get_ports d]
set_output_delay 0 -clock core_clk [get_ports q]
source $platform/setRC.tcl
estimate_parasitics -placement
foreach { through to label } {
  launch/QN u_dir_top/ha_req_valid "wrapper register to ha_req_valid"
  u_dir_top/ha_rsp_valid capture/D "ha_rsp_valid to wrapper register"
} {
  set paths [find_timing_paths -through [get_pins $through] -to [get_pins $to] -path_delay max]
  if { ![llength $paths] } {
    lappend failures "no timed path through $through to $to"
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  report_checks -through [get_pins $through] -to [get_pins $to] -format full_clock_expanded -digits 1
  # an unconstrained or broken arc shows as a slack far outside two periods
  if { ![string is double -strict $slack] || abs($slack) > 2 * 1176 } {
    lappend failures "$label: slack $slack"
  } else {
    puts [format "%s: setup slack %.1f ps at %s" $label $slack $corner]
  }
}
set arc [get_timing_edges -from [get_pins u_dir_top/core_clk] -to [get_pins u_dir_top/ha_rsp_valid]]
if { ![llength $arc] } { lappend failures "the Liberty cell has no arc from core_clk to ha_rsp_valid" }

if { [llength $failures] } {
  foreach failure $failures { puts "error: $failure" }
  puts "HANDOFF TOP FAIL: [llength $failures] errors"
  exit 1
}
puts "HANDOFF TOP PASS $corner: dir_top.lef and dir_top_$corner.lib read, placed in a wrapper and timed"
