set root [file normalize [file join [file dirname [info script]] ..]]

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

proc stop {message} {
  puts "error: $message"
  puts "FLAT TIMING FAIL"
  exit 1
}

if {[catch {
  set mode [setting FLAT_MODE]
  set corner [setting FLAT_CORNER]
  set top [setting FLAT_TOP dir_top]
  set netlists [setting FLAT_NETLISTS]
  set report_folder [setting FLAT_REPORTS build/checks/flat_timing]
  set no_parasitics [setting FLAT_NO_PARASITICS 0]
  set flow_home [setting FLOW_HOME /opt/orfs/flow]
  file mkdir $report_folder

  # libraries of one corner
  # The SRAMs have a typical view only, which serves both corners as in the flow.
  switch -- $corner {
    slow { set process SS }
    fast { set process FF }
    default { error "FLAT_CORNER is slow or fast, not $corner" }
  }
  set library_folder [file join $flow_home platforms asap7 lib NLDM]
  set libraries {}
  foreach threshold {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend libraries [file join $library_folder asap7sc7p5t_${group}_${threshold}_${process}_nldm_$date.lib.gz]
    }
    lappend libraries [file join $library_folder asap7sc7p5t_SEQ_${threshold}_${process}_nldm_220123.lib]
  }
  lappend libraries [file join $library_folder fakeram_256x128.lib] [file join $library_folder fakeram_32x46.lib]
  foreach library $libraries {
    if {![file exists $library]} {
      error "missing Liberty file $library"
    }
    read_liberty $library
  }

  # both levels, linked flat
  foreach netlist $netlists {
    if {![file exists $netlist]} {
      error "missing netlist $netlist"
    }
    read_verilog $netlist
  }
  link_design $top

  # a module without a netlist or a cell without Liberty becomes a black box, which would drop its paths
  set black_boxes {}
  foreach instance [get_cells -hierarchical *] {
    if {![get_property $instance is_hierarchical] && [$instance liberty_cell] eq "NULL"} {
      set reference [get_property $instance ref_name]
      if {![regexp {^(TAPCELL|FILLER|DECAP)} $reference]} {
        lappend black_boxes "[get_full_name $instance] ($reference)"
      }
    }
  }
  if {[llength $black_boxes]} {
    error "[llength $black_boxes] instances have no timing model, first [lrange $black_boxes 0 4]"
  }

  # parasitics of the top, then of each partition copy
  set spef_read 0
  if {[info exists ::env(FLAT_TOP_SPEF)] && $::env(FLAT_TOP_SPEF) ne ""} {
    if {![file exists $::env(FLAT_TOP_SPEF)]} {
      error "missing SPEF $::env(FLAT_TOP_SPEF)"
    }
    read_spef $::env(FLAT_TOP_SPEF)
    puts "parasitics: $::env(FLAT_TOP_SPEF) for $top"
    incr spef_read
  }
  if {[info exists ::env(FLAT_PARTITION_SPEF)]} {
    foreach item $::env(FLAT_PARTITION_SPEF) {
      lassign [split $item =] module spef
      if {![file exists $spef]} {
        error "missing SPEF $spef"
      }
      set copies [get_cells -quiet -filter "ref_name == $module" *]
      if {![llength $copies]} {
        error "$top has no instance of $module"
      }
      foreach copy $copies {
        read_spef -path [get_full_name $copy] $spef
        puts "parasitics: $spef for [get_full_name $copy]"
        incr spef_read
      }
    }
  }
  if {!$spef_read && !$no_parasitics} {
    error "no SPEF given; set FLAT_NO_PARASITICS=1 to time without parasitics"
  }

  # constraints of the mode, read as sign-off reads them
  set ::SIGNOFF_MODE $mode
  set ::SIGNOFF_CORNER $corner
  # With the tree in the netlists, the port budgets count from the mean register arrival, which the
  # SDC measures only on propagated clocks.
  if {$spef_read} {
    set ::clock_tree_built 1
  }
  set sdc [setting FLAT_SDC [file join $root constraints $top $mode.sdc]]
  if {![file exists $sdc]} {
    error "missing SDC $sdc"
  }
  # A written SDC names the register that each budget counts from; a name that the flat netlist
  # lacks would leave the budget without its reference, so it stops the check.
  set stream [open $sdc]
  set references [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]+\}\]} [read $stream]]]
  close $stream
  set reference_pins {}
  foreach reference $references {
    regexp {\{([^\}]+)\}} $reference -> name
    if {![llength [get_pins -quiet $name]]} {
      error "reference pin $name of $sdc is not in the flat netlist"
    }
    lappend reference_pins $name
  }
  # The constraints under constraints/ are in the libraries' units (ps, fF); an SDC that the sign-off
  # run wrote is in ns and fF. The reports below are in ps.
  set time_unit [setting FLAT_SDC_TIME_UNIT ps]
  if {$time_unit ni {ps ns}} {
    error "FLAT_SDC_TIME_UNIT is ps or ns, not $time_unit"
  }
  set_cmd_units -time $time_unit -capacitance fF
  read_sdc $sdc
  set_cmd_units -time ps -capacitance fF
  # A placed netlist has no clock tree yet, so its clocks stay ideal.
  if {$spef_read} {
    set_propagated_clock [all_clocks]
  }

  set cells [llength [get_cells -hierarchical *]]
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set setup_total [total_negative_slack -max]
  set hold_total [total_negative_slack -min]
  if {$setup > 1e20 || $hold > 1e20} {
    error "no constrained path in mode $mode"
  }

  # shift mode times the scan_en tree, which the other modes hold by case analysis
  set scan_en_slack {}
  if {$mode eq "shift"} {
    foreach side {max min} {
      set path [lindex [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 1] 0]
      if {$path eq ""} {
        error "no timed path from scan_en in shift mode"
      }
      lappend scan_en_slack [get_property $path slack] [get_full_name [get_property $path endpoint]]
    }
  }

  set stem [file join $report_folder ${mode}_$corner]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $stem.setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $stem.hold.rpt
  check_setup -verbose > $stem.check_setup.rpt

  # slew at every pin
  # The partitions' timing views carry no slew limit on their inputs, so a level read with its partitions as
  # views sees no edge that a top wire delivers into a partition. Read flat, the limit that the top's SDC
  # sets on the design holds at every pin, the partitions' inside too. It is set here as well, so that the
  # check does not rest on the SDC read.
  set_max_transition [setting FLAT_SLEW_LIMIT 320] [current_design]
  report_check_types -max_slew -violators -max_count 1000000 -digits 1 > $stem.slew.rpt
  set slew_over {}
  set stream [open $stem.slew.rpt]
  while {[gets $stream line] >= 0} {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin limit slew]} {
      lappend slew_over [list $pin $slew $limit]
    }
  }
  close $stream
} message]} {
  stop $message
}

set parasitics [expr {$spef_read ? "$spef_read SPEF files" : "no parasitics, clocks ideal"}]
puts [format "flat timing %s %s: %d cells, %s" $mode $corner $cells $parasitics]
puts "constraints: $sdc"
if {[llength $reference_pins]} {
  puts "budgets count from: [join $reference_pins {, }]"
}
puts [format "setup worst %.1f ps, total %.1f ps" $setup $setup_total]
puts [format "hold worst %.1f ps, total %.1f ps" $hold $hold_total]
if {[llength $scan_en_slack]} {
  lassign $scan_en_slack scan_en_setup setup_end scan_en_hold hold_end
  puts [format "scan_en setup worst %.1f ps at %s, hold worst %.1f ps at %s" $scan_en_setup $setup_end \
    $scan_en_hold $hold_end]
}
if {[llength $slew_over]} {
  lassign [lindex [lsort -real -decreasing -index 1 $slew_over] 0] pin slew limit
  puts [format "slew: %d pins over the limit, worst %s %.1f ps (at most %.1f ps)" [llength $slew_over] $pin $slew $limit]
} else {
  puts "slew: 0 pins over the limit"
}
puts "paths: $stem.setup.rpt $stem.hold.rpt $stem.slew.rpt"
if {$setup < 0 || $hold < 0 || [llength $slew_over]} {
  puts "FLAT TIMING FAIL $mode $corner"
  exit 1
}
puts "FLAT TIMING PASS $mode $corner"
exit 0
