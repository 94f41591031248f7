set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set halo $::env(MACRO_ROWS_HALO_X)

# srams by instance name, so that sram k holds ways 2k and 2k+1
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram_256x128" } {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if { [llength $srams] != 4 } {
  utl::error FLW 101 "dir_bank needs four fakeram_256x128, found [llength $srams]"
}

# two facing pairs on the south edge
# The first of each pair is mirrored (MY), so both pin edges face the way-logic column between them.
# The pairs stand back to back in the middle, with only the two keep-outs between their pinless edges.
set width [expr { [[[lindex $srams 0] getMaster] getWidth] / double($dbu) }]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_right [expr { [$core xMax] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set back_gap [expr { 2 * $halo }]
set column [expr { ($core_right - $core_left - 4 * $width - $back_gap) / 2 }]
set sram_x [list \
  $core_left \
  [expr { $core_left + $width + $column }] \
  [expr { $core_left + 2 * $width + $column + $back_gap }] \
  [expr { $core_right - $width }]]
set sram_orient {MY R0 MY R0}
set columns {}
foreach inst $srams x $sram_x orient $sram_orient {
  place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation $orient
  $inst setPlacementStatus FIRM
}
foreach pair {{0 1} {2 3}} {
  set west [[[lindex $srams [lindex $pair 0]] getBBox] xMax]
  set east [[[lindex $srams [lindex $pair 1]] getBBox] xMin]
  lappend columns [list [expr { $west / double($dbu) + $halo }] [expr { $east / double($dbu) - $halo }]]
}

# clock pin
set die_top [expr { [$die yMax] / double($dbu) }]
set die_middle [expr { ([$die xMin] + [$die xMax]) / 2.0 / $dbu }]
place_pin -pin_name core_clk -layer M3 -location [list $die_middle $die_top] \
  -pin_size {0.018 0.216} -force_to_die_boundary

# scan pins on the south edge
# Chains are numbered west to east, so the pins of chain i stand west of those of chain i+1,
# half of them in each way-logic column, where the routes to them need not cross an sram.
set chains [llength [lsearch -all -glob [lmap term [$block getBTerms] {$term getName}] {scan_in\[*}]]
set per_column [expr { ($chains + 1) / 2 }]
set die_bottom [expr { [$die yMin] / double($dbu) }]
for { set i 0 } { $i < $chains } { incr i } {
  lassign [lindex $columns [expr { $i / $per_column }]] left right
  set pitch [expr { ($right - $left) / ($per_column + 0.5) }]
  set x [expr { $left + $pitch * ($i % $per_column + 0.5) }]
  place_pin -pin_name "scan_in\[$i\]" -layer M3 -location [list $x $die_bottom] \
    -pin_size {0.018 0.216} -force_to_die_boundary
  place_pin -pin_name "scan_out\[$i\]" -layer M3 -location [list [expr { $x + $pitch / 2 }] $die_bottom] \
    -pin_size {0.018 0.216} -force_to_die_boundary
}
lassign [lindex $columns 0] left right
place_pin -pin_name scan_en -layer M3 -location [list [expr { $left + 0.5 }] $die_bottom] \
  -pin_size {0.018 0.216} -force_to_die_boundary

# every other signal pin on the north edge
# The constraint is kept in the database, and the flow's pin placer applies it after global placement.
set north {}
foreach term [$block getBTerms] {
  if { [$term getSigType] ni {POWER GROUND} && [$term getFirstPinPlacementStatus] eq "NONE" } {
    lappend north [$term getName]
  }
}
set_io_pin_constraint -region top:* -pin_names [lsort -dictionary $north]
