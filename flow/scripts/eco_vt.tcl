source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set input $::env(ECO_INPUT)
read_db $input/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set db [ord::get_db]

# parasitics of the routed wires, which no swap changes
set spef $input/6_final.spef
if { ![file exists $spef] || [file mtime $spef] < [file mtime $input/6_final.odb] } {
  error "ECO: $spef is missing or older than the database beside it"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
# functional paths only, as sign-off times func and mbist
set_case_analysis 0 [get_ports scan_en]

proc report_slack { label } {
  foreach corner $::env(CORNERS) {
    foreach side {max min} {
      utl::report [format "ECO %s: %s %s wns %.4f ns" $label $corner $side \
        [expr { [sta::time_ui_sta [sta::worst_slack -corner $corner -$side]] * 1e9 }]]
    }
  }
}
report_slack before

# logic cells of a path's data part, each with its output pin on the path, from the startpoint on
# The path also holds the launching clock's tree, so the data part starts after the last register output or
# port on it.
proc data_path_cells { path_end } {
  set pins [lreverse [[$path_end path] pins]]
  set start 0
  for { set index 0 } { $index < [llength $pins] } { incr index } {
    set term [sta::sta_to_db_pin [lindex $pins $index]]
    if { $term eq "NULL" || $term eq "" } {
      set start [expr { $index + 1 }]
    } elseif { [regexp {^(DFF|SDF|ICG)} [[[$term getInst] getMaster] getName]] && [$term isOutputSignal] } {
      set start [expr { $index + 1 }]
    }
  }
  set cells {}
  foreach pin [lrange $pins $start end] {
    set term [sta::sta_to_db_pin $pin]
    if { $term eq "NULL" || $term eq "" || ![$term isOutputSignal] } {
      continue
    }
    set inst [$term getInst]
    if { ![regexp {^(DFF|SDF|ICG|DLL|DHL|TIE)} [[$inst getMaster] getName]] } {
      lappend cells [list $inst $pin]
    }
  }
  return $cells
}

# worst setup slack at SS through a pin, in the user's time unit
proc setup_through { pin } {
  set path_end [sta::find_timing_paths -path_delay max -scenes slow -through $pin -group_path_count 1 -endpoint_path_count 1]
  if { $path_end eq {} } {
    return 1e9
  }
  return [sta::time_sta_ui [[lindex $path_end 0] slack]]
}

# Vt swap along the failing setup paths
# Every ASAP7 flavor of a cell has the same footprint and pins, so a logic cell on a late path takes its SLVT
# twin in place and no wire moves. Registers, clock gates and the clock tree keep their cells.
set margin [sta::time_sta_ui [expr { $::env(ECO_SETUP_MARGIN) * 1e-9 }]]
set swapped 0
for { set round 0 } { $round < 20 } { incr round } {
  set changed 0
  set candidates {}
  foreach path_end [sta::find_timing_paths -path_delay max -scenes slow -slack_max $margin \
                      -group_path_count 200 -endpoint_path_count 1] {
    lappend candidates {*}[data_path_cells $path_end]
  }
  foreach cell $candidates {
    set inst [lindex $cell 0]
    set master [$inst getMaster]
    set name [$master getName]
    if { ![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem flavor] } {
      continue
    }
    set twin [$db findMaster ${stem}SL]
    if { $twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight] } {
      continue
    }
    $inst swapMaster $twin
    incr swapped
    incr changed
  }
  set worst [sta::time_ui_sta [sta::worst_slack -corner slow -max]]
  utl::report [format "ECO: round %d, %d cells to SLVT, setup at SS %.4f ns" $round $changed [expr { $worst * 1e9 }]]
  if { $changed == 0 || $worst >= $::env(ECO_SETUP_MARGIN) * 1e-9 } {
    break
  }
}
utl::report "ECO: $swapped cells swapped to SLVT"
report_slack after

# Vt swap of the drivers of pins over the slew limit
# With ECO_VT_SLEW_NS set, each logic cell whose output net delivers an edge over that limit at SS to any pin
# takes its SLVT twin, whose output edge is faster for the same load, and no wire moves. Global routing repairs
# slew with margin, but detailed routing can still lengthen a long net: the top of the end-to-end run of
# 63d2a02 delivered 0.338 ns to u_bank2/fill_data[59] from a BUFx3 of the L flavor over 142 um.
# The hold swaps below leave these drivers as they are.
set slew_fixed {}
if { [info exists ::env(ECO_VT_SLEW_NS)] && $::env(ECO_VT_SLEW_NS) ne "" } {
  set slew_limit [sta::time_sta_ui [expr { $::env(ECO_VT_SLEW_NS) * 1e-9 }]]
  proc slew_violators { limit } {
    set pins {}
    foreach inst [get_cells *] {
      foreach pin [get_pins -quiet -of_objects $inst] {
        set slew [get_property $pin slew_max]
        if { $slew ne "" && $slew > $limit } {
          lappend pins [list $pin $slew]
        }
      }
    }
    return $pins
  }
  set violators [slew_violators $slew_limit]
  utl::report "ECO: [llength $violators] pins over [format %.1f $slew_limit] ps at SS before the slew swaps"
  foreach entry $violators {
    lassign $entry pin slew
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set term [sta::sta_to_db_pin $driver]
      if { $term eq "NULL" || $term eq "" } {
        continue
      }
      set inst [$term getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if { [regexp {^(DFF|SDF|ICG|DLL|DHL|TIE)} $name] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem flavor] } {
        utl::report "ECO: [get_full_name $pin] [format %.1f $slew] ps, driver [$inst getName] ($name) has no faster twin"
        continue
      }
      set twin [$db findMaster ${stem}SL]
      if { $twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight] } {
        continue
      }
      $inst swapMaster $twin
      dict set slew_fixed $inst 1
      utl::report "ECO: [get_full_name $pin] [format %.1f $slew] ps, driver [$inst getName] $name to [$twin getName], now [format %.1f [get_property $pin slew_max]] ps"
    }
  }
  set left [slew_violators $slew_limit]
  utl::report "ECO: [dict size $slew_fixed] drivers swapped to SLVT for slew, [llength $left] pins still over [format %.1f $slew_limit] ps"
  foreach entry $left {
    utl::report "ECO: still over: [get_full_name [lindex $entry 0]] [format %.1f [lindex $entry 1]] ps"
  }
  report_slack "after slew"
}

# Vt swap along the early hold paths
# With ECO_VT_HOLD = 1, the logic cells of a path that misses hold at either corner take the next slower
# flavor (SLVT to LVT, LVT to RVT), again with no wire moved.
set slower {SL L L R}
if { [env_var_equals ECO_VT_HOLD 1] } {
  set hold_margin [sta::time_sta_ui [expr { $::env(ECO_HOLD_MARGIN) * 1e-9 }]]
  # Paths that end on a partition's pin may keep a larger margin (ECO_PARTITION_HOLD_MARGIN), because the
  # partition's view hides part of its inside: on the top of 04feaa7, flat timing read hold at FF 14 ps below
  # the view at u_tracker/cxl_s2m_ndr_data[11] (-0.5 ps against +13.7 ps).
  set partition_margin $hold_margin
  if { [info exists ::env(ECO_PARTITION_HOLD_MARGIN)] && $::env(ECO_PARTITION_HOLD_MARGIN) ne "" } {
    set partition_margin [sta::time_sta_ui [expr { $::env(ECO_PARTITION_HOLD_MARGIN) * 1e-9 }]]
  }
  # The partitions' input pins are searched on their own: a search of the whole design to the larger margin
  # returns its 200 worst paths per group. On the final top of 312dca8, 478 endpoints read under 20 ps at FF,
  # 13 of them partition pins, and that search returned 4 of the 13; scan_in[23] into u_bank1 kept its LVT
  # port buffer at +17.8 ps, which flat timing read at +1.5 ps.
  set partition_pins {}
  if { $partition_margin > $hold_margin } {
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getType] ne "BLOCK" } {
        continue
      }
      lappend partition_pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    }
    utl::report "ECO: [llength $partition_pins] partition input pins keep [format %.1f $partition_margin] ps of hold"
  }
  proc partition_hold { corner pins } {
    if { ![llength $pins] } {
      return 1e9
    }
    set worst 1e9
    foreach path_end [sta::find_timing_paths -path_delay min -scenes $corner -to $pins -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr { min($worst, [sta::time_sta_ui [$path_end slack]]) }]
    }
    return $worst
  }
  set setup_before [sta::worst_slack -corner slow -max]
  # setup slack that a cell must keep to be slowed, since a slower flavor adds up to about 15 ps at SS
  set setup_keep [expr { $margin + 15 }]
  set slowed 0
  for { set round 0 } { $round < 10 } { incr round } {
    # The paths are freed by the next path search, so their cells are gathered before any is judged.
    set candidates {}
    foreach corner $::env(CORNERS) {
      foreach path_end [sta::find_timing_paths -path_delay min -scenes $corner -slack_max $hold_margin \
                          -group_path_count 200 -endpoint_path_count 1] {
        lappend candidates {*}[data_path_cells $path_end]
      }
      if { [llength $partition_pins] } {
        foreach path_end [sta::find_timing_paths -path_delay min -scenes $corner -to $partition_pins \
                            -slack_max $partition_margin -group_path_count 1000 -endpoint_path_count 1] {
          lappend candidates {*}[data_path_cells $path_end]
        }
      }
    }
    set changed 0
    set seen {}
    foreach cell $candidates {
      lassign $cell inst pin
      if { [dict exists $seen $inst] || [dict exists $slew_fixed $inst] } {
        continue
      }
      dict set seen $inst 1
      set master [$inst getMaster]
      set name [$master getName]
      if { ![regexp {^(.*_ASAP7_75t_)(SL|L)$} $name -> stem flavor] } {
        continue
      }
      set twin [$db findMaster $stem[dict get $slower $flavor]]
      if { $twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight] } {
        continue
      }
      # a cell that also carries a late path keeps its flavor
      if { [setup_through $pin] < $setup_keep } {
        continue
      }
      $inst swapMaster $twin
      incr slowed
      incr changed
    }
    set worst_hold [expr { min([sta::worst_slack -corner slow -min], [sta::worst_slack -corner fast -min]) }]
    set worst_partition 1e9
    foreach corner $::env(CORNERS) {
      set worst_partition [expr { min($worst_partition, [partition_hold $corner $partition_pins]) }]
    }
    utl::report [format "ECO: round %d, %d cells to a slower flavor, hold %.4f ns%s" $round $changed \
      [expr { [sta::time_ui_sta $worst_hold] * 1e9 }] \
      [expr { [llength $partition_pins] ? [format ", at partition pins %.1f ps" $worst_partition] : "" }]]
    if { $changed == 0 || ($worst_hold >= $hold_margin && $worst_partition >= $partition_margin) } {
      break
    }
  }
  utl::report "ECO: $slowed cells swapped to a slower flavor"
  report_slack "after hold"
  set setup_after [sta::worst_slack -corner slow -max]
  if { $setup_after < 0 && $setup_after < $setup_before } {
    error [format "ECO: the hold swaps left setup at SS at %.4f ns" [expr { [sta::time_ui_sta $setup_after] * 1e9 }]]
  }
}

set hold [sta::time_ui_sta [sta::worst_slack -corner fast -min]]
if { $hold < 0 } {
  error [format "ECO: the swaps left hold at FF at %.4f ns" [expr { $hold * 1e9 }]]
}

unset_case_analysis [get_ports scan_en]
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
