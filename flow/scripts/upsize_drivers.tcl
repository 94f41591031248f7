# Upsizing of drivers whose output slew on the global routes stays above a target after the slew repair.
#
# The repair buffers long nets, but no buffer can stand over a partition, and the buffers that it puts
# mid-way on the nets along the partitions' edges are legalized up to 22 um away. In the trial of the
# 35% repair, 64 drivers were still over 208 ps on the global routes afterwards (place4734/Y 255 ps, a
# BUFx3 on 223 um). Each such driver is moved up its own family (same function and threshold voltage,
# cells that DONT_USE_CELLS bars left out, in order of area) until its slew is under the target or the
# family ends. Clock network cells and partitions are left alone.

proc ::upsize_family { cell } {
  if { ![regexp {^([A-Za-z0-9]+?)x([0-9]+p?[0-9]*f?)_ASAP7_75t_(R|L|SL)$} $cell -> base size vt] } {
    return {}
  }
  set family {}
  foreach lib_cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$vt] {
    set name [get_property $lib_cell name]
    if { ![regexp "^${base}x\[0-9\]+p?\[0-9\]*f?_ASAP7_75t_$vt\$" $name] } { continue }
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if { [string match $pattern $name] } { set barred 1 }
    }
    if { $barred } { continue }
    dict set family $name [get_property $lib_cell area]
  }
  return [lsort -real -stride 2 -index 1 $family]
}

proc ::upsize_slow_drivers { target } {
  set upsized 0
  set left {}
  foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    if { ![string match *_ASAP7_75t_* $cell] } { continue }
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      set slew [get_property $pin slew_max]
      if { $slew <= $target } { continue }
      if { [llength [get_property $pin clocks]] } { continue }
      set before $slew
      set area [get_property [get_lib_cells -of_objects $inst] area]
      set final $cell
      foreach { candidate candidate_area } [::upsize_family $cell] {
        if { $candidate_area <= $area || $candidate eq $cell } { continue }
        replace_cell $inst $candidate
        set final $candidate
        set slew [get_property $pin slew_max]
        if { $slew <= $target } { break }
      }
      puts [format "upsize: %s %s -> %s, slew %.1f -> %.1f ps" [get_full_name $inst] $cell $final $before $slew]
      if { $final ne $cell } { incr upsized }
      if { $slew > $target } { lappend left [get_full_name $pin] }
    }
  }
  puts "upsize: $upsized drivers upsized, [llength $left] still over $target ps: $left"
  return $left
}
