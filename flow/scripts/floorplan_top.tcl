set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set margin $::env(TOP_MARGIN)
set channel $::env(TOP_CHANNEL)

# partitions west to east, every bank in the same orientation
set x [expr { [$die xMin] / double($dbu) + $margin }]
set y [expr { [$die yMin] / double($dbu) + $margin }]
set columns {}
foreach name {u_bank0 u_bank1 u_tracker u_bank2 u_bank3} {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 141 "no partition instance $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  dict set columns $name [list [expr { [$box xMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }]]
  set x [expr { [$box xMax] / double($dbu) + $channel }]
}

# the top logic is fenced into the hub, against the north margin above the tracker
# The fence is sized for 53% of the cells' area after the scan swap, which comes later in this stage,
# and snaps to the site and row grid, or the legalizer leaves edge cells straddling it.
set excluded [expr { [info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {} }]
set db [ord::get_db]
set logic {}
set logic_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "BLOCK" } {
    continue
  }
  lappend logic $inst
  set swapped [regexp {^DFFHQNx([1-3])_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive vt]
  foreach pattern $excluded {
    if { [string match $pattern [$inst getName]] } {
      set swapped 0
    }
  }
  if { $swapped } {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set logic_area [expr { $logic_area + double([$master getWidth]) * [$master getHeight] }]
}
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set row_origin [lindex [$row getOrigin] 1]
set tracker [[$block findInst u_tracker] getBBox]
set hub_left [expr { (([$tracker xMin] + $site_width - 1) / $site_width) * $site_width }]
set hub_right [expr { ([$tracker xMax] / $site_width) * $site_width }]
set hub_top [expr { [$die yMax] - round($margin * $dbu) }]
set hub_top [expr { $row_origin + (($hub_top - $row_origin) / $row_height) * $row_height }]
set rows [expr { round($logic_area / 0.53 / ($hub_right - $hub_left) / $row_height) }]
set hub_bottom [expr { $hub_top - $rows * $row_height }]
if { $hub_bottom < [$tracker yMax] + $::env(MACRO_ROWS_HALO_Y) * $dbu } {
  utl::error FLW 142 "the top logic needs $rows rows, more than the hub holds above the tracker"
}
set region [odb::dbRegion_create $block hub]
odb::dbBox_create $region $hub_left $hub_bottom $hub_right $hub_top
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region hub]
foreach inst $logic {
  $group addInst $inst
}
utl::report [format "hub: %d cells, %.1f um2 after the scan swap, fenced into %.3f x %.2f um" [llength $logic] \
  [expr { $logic_area / $dbu / $dbu }] [expr { ($hub_right - $hub_left) / double($dbu) }] \
  [expr { ($hub_top - $hub_bottom) / double($dbu) }]]

# clock pin at the middle of the north edge
# It is one track wide, since the deck refuses M7 at even multiples of its 32 nm width (M7.W.3).
set die_top [expr { [$die yMax] / double($dbu) }]
set die_middle [expr { ([$die xMin] + [$die xMax]) / 2.0 / $dbu }]
place_pin -pin_name core_clk -layer M7 -location [list $die_middle $die_top] \
  -pin_size {0.032 0.32} -force_to_die_boundary

# scan pins by the region of their chain
# A slice of scan_in or scan_out that a partition serves goes to the south edge under that partition,
# and the top's own slices go north over the hub.
set scan {}
foreach term [$block getBTerms] {
  if { ![regexp {^scan_(in|out)\[\d+\]$} [$term getName]] } {
    continue
  }
  set owner hub
  set net [$term getNet]
  if { $net ne "NULL" } {
    foreach iterm [$net getITerms] {
      if { [[[$iterm getInst] getMaster] getType] eq "BLOCK" } {
        set owner [[$iterm getInst] getName]
      }
    }
  }
  dict lappend scan $owner [$term getName]
}

# edges by interface, for the flow's pin placer after global placement
lassign [dict get $columns u_tracker] tracker_left tracker_right
set hub_range [format "%.2f-%.2f" $tracker_left $tracker_right]
set north {}
set south {}
set west {}
set east {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if { [$term getSigType] in {POWER GROUND} || $name eq "core_clk" || [string match scan_in* $name] || [string match scan_out* $name] } {
    continue
  }
  switch -glob -- $name {
    cxl_* { lappend south $name }
    ring_out_* { lappend east $name }
    ring_* { lappend west $name }
    default { lappend north $name }
  }
}
set_io_pin_constraint -region top:$hub_range -pin_names [lsort -dictionary [concat $north [dict get $scan hub]]]
set_io_pin_constraint -region bottom:$hub_range -pin_names [lsort -dictionary $south]
set_io_pin_constraint -region left:* -pin_names [lsort -dictionary $west]
# The ring outputs stand in the east edge's top 12.8 um, reached along the north margin, where buffers stand.
# Anywhere on the edge, the pin placer put them beside u_bank3, and their wires ran up to 138 um over it
# from the last buffer that could stand, reaching the ports at up to 600 ps on the global routes.
set_io_pin_constraint -region [format "right:%.2f-%.2f" [expr { $die_top - 12.8 }] $die_top] \
  -pin_names [lsort -dictionary $east]
foreach name {u_bank0 u_bank1 u_tracker u_bank2 u_bank3} {
  if { [dict exists $scan $name] } {
    lassign [dict get $columns $name] left right
    set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $left $right] \
      -pin_names [lsort -dictionary [dict get $scan $name]]
  }
}
