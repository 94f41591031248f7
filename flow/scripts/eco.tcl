source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set input $::env(ECO_INPUT)
read_db $input/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set started [clock seconds]
set repair [expr { ![env_var_equals ECO_STEP read] }]

# Global routing records every change from here on. It must start ahead of the parasitics, or the
# repair stops with EST-0104. With ECO_GLOBAL_ROUTE = full it stays off during the repair, and every net
# is routed globally again before detailed routing. On the tracker's run 5 database the incremental router
# stopped the setup repair with GRT-0703 (no routed segment at a pin), and without it the repair went through.
set full_global_route [env_var_equals ECO_GLOBAL_ROUTE full]
if { $repair } {
  remove_fillers
  if { !$full_global_route } {
    global_route -start_incremental
  }
}

# parasitics of the routed wires
# The SPEF comes from the flow's final stage, because extract_parasitics in this session would drop the
# router's patches from the database that the ECO writes. Nets that the repair changes fall back to
# placement estimates, which the SPEF overrides everywhere else.
set spef $input/6_final.spef
if { ![file exists $spef] || [file mtime $spef] < [file mtime $input/6_final.odb] } {
  error "ECO: $spef is missing or older than the database beside it"
}
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# constraints on the routed tree
# The port budgets count from the mean clock arrival at the registers, so the SDC is read once the
# routed clock wires are annotated.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

proc endpoint_pin { name } {
  set port [get_ports -quiet $name]
  if { $port ne {} } {
    return [sta::get_port_pin $port]
  }
  return [get_pins $name]
}

# worst hold slack at an endpoint, in seconds
proc hold_slack { name corner } {
  set path [sta::find_timing_paths -to [endpoint_pin $name] -path_delay min -scenes $corner \
              -group_path_count 1 -endpoint_path_count 1]
  return [$path slack]
}

proc failing_endpoints { side corner } {
  set count 0
  foreach path [sta::find_timing_paths -path_delay $side -scenes $corner -slack_max 0 \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    if { [$path slack] < 0 } {
      incr count
    }
  }
  return $count
}

proc report_eco { label } {
  set report [file join $::env(REPORTS_DIR) eco_$label.rpt]
  set stream [open $report w]
  foreach corner $::env(CORNERS) {
    foreach {side check} {max setup min hold} {
      puts $stream [format "%s %s %s: wns %.4f ns, tns %.4f ns, %d failing endpoints" $label $corner $check \
        [expr { [sta::time_ui_sta [sta::worst_slack -corner $corner -$side]] * 1e9 }] \
        [expr { [sta::time_ui_sta [sta::total_negative_slack -corner $corner -$side]] * 1e9 }] \
        [failing_endpoints $side $corner]]
    }
  }
  puts $stream [format "%s slew: %d pins over the limit, %d over the capacitance limit" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

  # functional mode alone, as sign-off reads it, where the scan enable is held low
  set_case_analysis 0 [get_ports scan_en]
  foreach corner $::env(CORNERS) {
    foreach {side check} {max setup min hold} {
      puts $stream [format "%s %s %s with scan_en at 0: wns %.4f ns, %d failing endpoints" $label $corner $check \
        [expr { [sta::time_ui_sta [sta::worst_slack -corner $corner -$side]] * 1e9 }] \
        [failing_endpoints $side $corner]]
    }
  }
  unset_case_analysis [get_ports scan_en]
  close $stream
  puts [exec cat $report]

  tee -file $report -append -quiet { report_check_types -max_slew -max_capacitance -violators -digits 3 }
  foreach corner $::env(CORNERS) {
    foreach side {max min} {
      tee -file $report -append -quiet \
        [list report_checks -path_delay $side -scenes $corner -group_path_count 10 -format summary]
    }
  }
}

# timing read alone
# Each read also lists the endpoints near a hold miss, with the slack that a session of this corner
# alone gives them, for the repair that follows.
if { !$repair } {
  set label [file tail $input]_[join $::env(CORNERS) _]
  report_eco $label
  set stream [open $::env(OBJECTS_DIR)/eco_hold_$label.tsv w]
  foreach path [sta::find_timing_paths -path_delay min -slack_max [sta::time_sta_ui 50e-12] \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    puts $stream "[get_full_name [$path pin]]\t[$path slack]"
  }
  close $stream
  exit
}

report_eco before

# margins, given in ns
set setup_margin [expr { $::env(ECO_SETUP_MARGIN) * 1e-9 }]
set hold_margin [expr { $::env(ECO_HOLD_MARGIN) * 1e-9 }]

# hold as sign-off reads it
# With both corners in one session, the SDC's reference register for the port budgets lies between the
# corners' own means, so input ports read up to 12 ps more hold at the fast corner than a session of that
# corner alone gives. The difference at each endpoint near a miss is kept and added to its margin below.
set offsets {}
foreach corner $::env(CORNERS) {
  set listing $::env(OBJECTS_DIR)/eco_hold_[file tail $input]_$corner.tsv
  if { ![file exists $listing] } {
    error "ECO: $listing is missing, run the timing read of $corner first"
  }
  set stream [open $listing]
  foreach line [split [read -nonewline $stream] \n] {
    lassign $line name alone
    set offset [expr { [hold_slack $name $corner] - $alone }]
    if { $offset > 0.5e-12 } {
      lappend offsets [list $corner $name $offset]
    }
  }
  close $stream
}
utl::report "ECO: [llength $offsets] endpoints read more hold in this session than alone"

# the routed state
proc net_pins { net } {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
  }
  foreach term [$net getBTerms] {
    lappend pins [$term getName]
  }
  return [lsort $pins]
}

proc signal_nets { block } {
  lmap net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set net
  }
}

set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set connected {}
foreach net [signal_nets $block] {
  dict set connected [$net getName] [net_pins $net]
}

# input ports that reach logic without a buffer
# A scan input whose first flop needed no hold buffer is wired straight to that flop's SI pin, and the
# port then meets logic with no buffer between. Each such port gets a buffer beside its pin.
set port_buffers 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if { [$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK" } {
    continue
  }
  set bare 0
  foreach term [$net getITerms] {
    if { [$term isInputSignal] && ![string match {BUF*} [[[$term getInst] getMaster] getName]]
         && ![string match {HB*} [[[$term getInst] getMaster] getName]] } {
      set bare 1
    }
  }
  if { !$bare } {
    continue
  }
  lassign [$port getFirstPinLocation] found pin_x pin_y
  set micron [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0] -net [get_nets [$net getName]] \
    -buffer_name eco_port -net_name eco_port -location [list [expr { $pin_x / double($micron) }] [expr { $pin_y / double($micron) }]]
  incr port_buffers
}
utl::report "ECO: $port_buffers input ports buffered"

# slew and capacitance
set_dont_use $::env(DONT_USE_CELLS)
repair_design_helper

# A far pin of a long route can stay over the limit after repair_design (345 ps against 320 on the bank),
# so such a pin gets a buffer halfway between it and its driver.
set buffer_cell [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]
tee -variable slews -quiet { report_check_types -max_slew -violators }
foreach line [split $slews \n] {
  if { ![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name] } {
    continue
  }
  set load [$block findITerm $name]
  foreach term [[$load getNet] getITerms] {
    if { [$term isOutputSignal] } {
      lassign [$term getAvgXY] found driver_x driver_y
    }
  }
  lassign [$load getAvgXY] found load_x load_y
  set micron [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $name] -buffer_name eco_slew -net_name eco_slew \
    -location [list [expr { ($driver_x + $load_x) / 2.0 / $micron }] [expr { ($driver_y + $load_y) / 2.0 / $micron }]]
  utl::report "ECO: buffer halfway to $name"
}

# setup, then hold with the delay cells freed as at the clock tree stage
repair_timing -setup -setup_margin [sta::time_sta_ui $setup_margin] -repair_tns 100 -verbose
# ECO_REPAIR_HOLD = 0 leaves hold as it is (see flow/eco.mk)
if { ![info exists ::env(ECO_REPAIR_HOLD)] || $::env(ECO_REPAIR_HOLD) } {
  unset_dont_use [get_lib_cells */HB*]
  repair_timing -hold -setup_margin [sta::time_sta_ui $setup_margin] -hold_margin [sta::time_sta_ui $hold_margin] \
    -max_buffer_percent 40 -verbose
  set corrected 0
  foreach entry $offsets {
    lassign $entry corner name offset
    if { [hold_slack $name $corner] - $offset < $hold_margin } {
      rsz::repair_hold_pin [endpoint_pin $name] $setup_margin [expr { $hold_margin + $offset }] 0 0.4 10000
      incr corrected
    }
  }
  utl::report "ECO: $corrected endpoints repaired again for the hold of their own corner"

  # Paths that end on a partition's input pin keep ECO_PARTITION_HOLD_MARGIN, because the partition's view
  # lumps its port wire on the pin and reads hold there up to 17 ps better than flat timing (flow/eco.mk).
  if { [info exists ::env(ECO_PARTITION_HOLD_MARGIN)] && $::env(ECO_PARTITION_HOLD_MARGIN) ne "" } {
    set partition_margin [expr { $::env(ECO_PARTITION_HOLD_MARGIN) * 1e-9 }]
    set partition_pins {}
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getType] eq "BLOCK" } {
        lappend partition_pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
      }
    }
    set short {}
    foreach corner $::env(CORNERS) {
      foreach path_end [sta::find_timing_paths -path_delay min -scenes $corner -to $partition_pins \
                          -slack_max [sta::time_sta_ui $partition_margin] -group_path_count 10000 -endpoint_path_count 1] {
        lappend short [get_full_name [$path_end pin]]
      }
    }
    set short [lsort -unique $short]
    foreach name $short {
      rsz::repair_hold_pin [get_pins $name] $setup_margin $partition_margin 0 0.4 10000
    }
    utl::report "ECO: [llength $short] partition input pins repaired to [format %.1f [expr { $partition_margin * 1e12 }]] ps of hold"
  }
} else {
  utl::report "ECO: hold not repaired"
}

# legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]
       && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# wires of every net whose pins changed or moved
set changed {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if { ![dict exists $placed $name] } {
    incr added
  } elseif { [lindex [dict get $placed $name] 0] ne [lindex $now 0] } {
    incr resized
  } elseif { [dict get $placed $name] eq $now } {
    continue
  }
  dict set changed $name 1
}
set removed [expr { [dict size $placed] + $added - [llength [$block getInsts]] }]
set rerouted 0
foreach net [signal_nets $block] {
  set name [$net getName]
  set touched [expr { ![dict exists $connected $name] || [dict get $connected $name] ne [net_pins $net] }]
  foreach term [$net getITerms] {
    if { [dict exists $changed [[$term getInst] getName]] } {
      set touched 1
    }
  }
  if { $touched && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::report "ECO: $added cells added, $resized resized, $removed removed, $rerouted nets to reroute"

# pins cut by a routing box
# Detailed routing works in boxes of whole gcells and shifts them each iteration. Where a pin shape on the
# lowest routing layer reaches a few nm across a gcell line, with no track of the layer above inside that
# sliver, the box on that side holds the pin but none of its access points. A routed net that is ripped up
# there stops the ECO route with DRT-1231: in the tracker the scan flops' M2 bars of SE and SI, 2 to 5 nm
# across the line, on nets that the ECO had not touched. Such nets lose their wires here and are routed
# again from the start, which the router does by access point.
set tech [[ord::get_db] getTech]
set bottom [$tech findRoutingLayer [$block getMinRoutingLayer]]
set above [$tech findRoutingLayer [expr { [$block getMinRoutingLayer] + 1 }]]
if { [$bottom getDirection] ne "HORIZONTAL" || [$above getDirection] ne "VERTICAL" } {
  error "ECO: the check of pins cut by a routing box expects a horizontal lowest routing layer"
}
set lines [lsort -integer [[$block getGCellGrid] getGridX]]
set tracks [lsort -integer [[$block findTrackGrid $above] getGridX]]

proc no_track_between { tracks low high } {
  set index [lsearch -sorted -integer -bisect $tracks $low]
  if { $index >= 0 && [lindex $tracks $index] == $low } {
    return 0
  }
  set next [lindex $tracks [expr { $index + 1 }]]
  return [expr { $next eq {} || $next > $high }]
}

set cut_nets 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] } {
    continue
  }
  lassign [$inst getLocation] inst_x inst_y
  set width [$master getWidth]
  set orient [$inst getOrient]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if { $net eq "NULL" || [$net getWire] eq "NULL" || [$net isSpecial] } {
      continue
    }
    set cut 0
    foreach pin [[$term getMTerm] getMPins] {
      foreach box [$pin getGeometry] {
        if { [$box getTechLayer] ne $bottom } {
          continue
        }
        if { $orient in {MY R180} } {
          set low [expr { $inst_x + $width - [$box xMax] }]
          set high [expr { $inst_x + $width - [$box xMin] }]
        } else {
          set low [expr { $inst_x + [$box xMin] }]
          set high [expr { $inst_x + [$box xMax] }]
        }
        set index [lsearch -sorted -integer -bisect $lines $low]
        foreach line [lrange $lines [expr { $index + 1 }] end] {
          if { $line >= $high } {
            break
          }
          if { [no_track_between $tracks $low $line] || [no_track_between $tracks $line $high] } {
            set cut 1
          }
        }
      }
    }
    if { $cut } {
      odb::dbWire_destroy [$net getWire]
      incr cut_nets
    }
  }
}
utl::report "ECO: $cut_nets nets with a pin cut by a gcell line and no track beside it, to reroute"
report_eco repaired

# incremental routing
# An ECO route can stop with DRT-1231 (a pin without access point) on a net that the ECO did not touch.
# The wires of every net that those messages name are then destroyed too, and the route runs once more.
proc route_detailed { block } {
  set arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
  if { ![catch { tee -variable log [list detailed_route {*}$arguments] } message] } {
    return
  }
  set nets {}
  foreach line [split $log \n] {
    if { ![string match *DRT-1231* $line] } {
      continue
    }
    foreach word [regexp -all -inline {\S+} $line] {
      set word [string trim $word {'"(),:.}]
      set term [$block findITerm $word]
      if { $term ne "NULL" && [$term getNet] ne "NULL" } {
        dict set nets [[$term getNet] getName] [$term getNet]
      }
      set net [$block findNet $word]
      if { $net ne "NULL" } {
        dict set nets $word $net
      }
    }
  }
  if { ![dict size $nets] } {
    error "ECO: detailed routing failed ($message)"
  }
  dict for {name net} $nets {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::report "ECO: DRT-1231 on [dict size $nets] nets, their wires destroyed, routing again"
  detailed_route {*}$arguments
}

if { $full_global_route } {
  source_env_var_if_exists ECO_GLOBAL_ROUTE_TCL
  global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
} else {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
}
route_detailed $block

# antennas, three repairs at most
set rounds 0
while { [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log] } {
  if { [incr rounds] > 3 } {
    error "ECO: antenna violations remain after three repairs"
  }
  repair_antennas
  route_detailed $block
}
set markers [drt::detailed_route_num_drvs]

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if { ![design_is_routed] } {
  error "ECO: the design has unrouted nets"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
utl::report [format "ECO: %d router markers, %.1f minutes" $markers \
  [expr { ([clock seconds] - $started) / 60.0 }]]
