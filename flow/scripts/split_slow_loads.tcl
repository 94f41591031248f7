# Buffers ahead of the loads whose slew on the global routes stays above a target after the slew repair.
#
# After three rounds of the repair with the limit on every pin, a few loads at the far end of 130 to 140 um
# wires were still up to 529 ps on the global routes: nets from the hub along the north margin to the
# channel between u_bank0 and u_bank1 (place5629/A 358 ps), and the ring outputs from the channel between
# u_bank2 and u_bank3 across u_bank3 to their ports (ring_out_data[16]). The repair did not split them. Each
# such load gets buffers on the straight line from its driver, evenly spaced and at most the given step
# apart, nearest the load first; a buffer that falls over a partition is legalized into the margin or the
# channel beside it.

proc ::slow_loads { target } {
  # the pins over the target, as the slew check lists them with the target as the design's limit
  set_max_transition $target [current_design]
  with_output_to_variable report { report_check_types -max_slew -violators -max_count 100000 }
  set_max_transition 320 [current_design]
  set loads {}
  foreach line [split $report \n] {
    if { [regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name] } {
      lappend loads $name
    }
  }
  return $loads
}

proc ::pin_location { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm ne "NULL" } {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] $bterm]
  }
  set iterm [$block findITerm $name]
  if { $iterm eq "NULL" } {
    return {}
  }
  lassign [$iterm getAvgXY] found x y
  return [list $x $y $iterm]
}

proc ::split_slow_loads { target step } {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set buffers 0
  set split 0
  foreach name [::slow_loads $target] {
    set load [::pin_location $block $name]
    if { $load eq {} } {
      utl::warn FLW 160 "split: no pin $name"
      continue
    }
    lassign $load load_x load_y term
    # only input pins and output ports are loads
    if { [$block findBTerm $name] ne "NULL" } {
      if { [$term getIoType] ne "OUTPUT" } {
        continue
      }
    } elseif { ![$term isInputSignal] } {
      continue
    }
    set net [$term getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver ne "NULL" } {
      lassign [$driver getAvgXY] found driver_x driver_y
    } else {
      set driver_x {}
      foreach bterm [$net getBTerms] {
        if { [$bterm getIoType] eq "INPUT" } {
          set box [[lindex [$bterm getBPins] 0] getBBox]
          set driver_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
          set driver_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
        }
      }
      if { $driver_x eq {} } {
        continue
      }
    }
    set distance [expr { abs($load_x - $driver_x) + abs($load_y - $driver_y) }]
    set count [expr { max(1, int(ceil(double($distance) / ($step * $micron))) - 1) }]
    set next $name
    for { set index $count } { $index >= 1 } { incr index -1 } {
      set fraction [expr { double($index) / ($count + 1) }]
      set pins [expr { [$block findBTerm $next] ne "NULL" ? [get_ports $next] : [get_pins $next] }]
      set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pins \
        -buffer_name split_buffer -net_name split_net -location [list \
        [expr { ($driver_x + $fraction * ($load_x - $driver_x)) / $micron }] \
        [expr { ($driver_y + $fraction * ($load_y - $driver_y)) / $micron }]]]
      set next "[get_full_name $buffer]/A"
      incr buffers
    }
    utl::report [format "split: %s, %.0f um from its driver, %d buffers" $name [expr { $distance / $micron }] $count]
    incr split
  }
  utl::report "split: $split loads over $target ps, $buffers buffers"
  return $split
}
