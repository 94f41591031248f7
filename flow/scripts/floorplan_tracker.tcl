set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# srams by instance name: the payload and the eviction queue
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram_32x46" } {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if { [llength $srams] != 2 } {
  utl::error FLW 102 "dir_tracker needs two fakeram_32x46, found [llength $srams]"
}

# the two srams face each other across the CAM in the middle third of the core
# The western one is mirrored (MY), so both pin edges face the middle.
set width [expr { [[[lindex $srams 0] getMaster] getWidth] / double($dbu) }]
set height [expr { [[[lindex $srams 0] getMaster] getHeight] / double($dbu) }]
set middle_x [expr { ([$core xMin] + [$core xMax]) / 2.0 / $dbu }]
set middle_y [expr { ([$core yMin] + [$core yMax]) / 2.0 / $dbu }]
set cam [expr { ([$core xMax] - [$core xMin]) / 3.0 / $dbu }]
set y [expr { $middle_y - $height / 2 }]
foreach inst $srams x [list [expr { $middle_x - $cam / 2 - $width }] [expr { $middle_x + $cam / 2 }]] orient {MY R0} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# clock pin
set die_top [expr { [$die yMax] / double($dbu) }]
set die_middle [expr { ([$die xMin] + [$die xMax]) / 2.0 / $dbu }]
place_pin -pin_name core_clk -layer M3 -location [list $die_middle $die_top] \
  -pin_size {0.018 0.216} -force_to_die_boundary

# edges by the partition each bus serves, for the flow's pin placer after global placement
# Banks 0 and 1 stand west of the hub and banks 2 and 3 east of it, the top logic north and the CXL controller south.
set west {}
set east {}
set south {}
set scan {}
set north {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if { [$term getSigType] in {POWER GROUND} || $name eq "core_clk" } {
    continue
  }
  switch -glob -- $name {
    bank0_* - bank1_* { lappend west $name }
    bank2_* - bank3_* { lappend east $name }
    cxl_* { lappend south $name }
    scan_in* - scan_out* { }
    scan_en { lappend south $name }
    default { lappend north $name }
  }
}
set chains [llength [lsearch -all -glob [lmap term [$block getBTerms] {$term getName}] {scan_in\[*}]]
for { set i 0 } { $i < $chains } { incr i } {
  lappend scan "scan_in\[$i\]" "scan_out\[$i\]"
}
set_io_pin_constraint -region left:* -pin_names [lsort -dictionary $west]
set_io_pin_constraint -region right:* -pin_names [lsort -dictionary $east]
set_io_pin_constraint -region top:* -pin_names [lsort -dictionary $north]
set_io_pin_constraint -region bottom:* -pin_names [lsort -dictionary $south]

# scan pins in index order, so that chains numbered west to east start at their own pins
set_io_pin_constraint -region bottom:* -group -order -pin_names $scan
