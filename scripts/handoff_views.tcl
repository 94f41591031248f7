set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_OUT)
set step $::env(HANDOFF_STEP)

proc fail { text } {
  puts "HANDOFF VIEWS FAIL: $text"
  exit 1
}

if { [catch {
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
  read_db $::env(HANDOFF_ODB)
} error] } {
  fail $error
}
set block [ord::get_db_block]
if { [$block getName] ne $level } {
  fail "the database holds [$block getName], not $level"
}

# cells without signal pins (fill, taps, decaps)
proc physical_masters { block } {
  set masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if { [dict exists $masters $name] } { continue }
    set signals 0
    foreach term [$master getMTerms] {
      if { [$term getSigType] ni {POWER GROUND} } { incr signals }
    }
    dict set masters $name [expr { $signals == 0 }]
  }
  return [dict keys [dict filter $masters value 1]]
}

switch $step {
  abstract {
    # abstract, netlists and the placement of hardened blocks
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
    write_verilog -remove_cells [physical_masters $block] $out/$level.v
    write_verilog -include_pwr_gnd $out/$level.pg.v
    set dbu [$block getDbUnitsPerMicron]
    set stream [open $::env(HANDOFF_PLACEMENT) w]
    set die [$block getDieArea]
    puts $stream [format "die %.4f %.4f %.4f %.4f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
      { expr { double($value) / $dbu } }]]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if { ![$master isBlock] } { continue }
      set box [$inst getBBox]
      puts $stream [format "block %s %s %.4f %.4f %.4f %.4f %s" [$inst getName] [$master getName] \
        [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }] \
        [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMax]) / $dbu }] [$inst getOrient]]
    }
    close $stream
  }
  sdc {
    # one mode as sign-off reads it, with propagated clocks and budgets from the mean arrival
    set mode $::env(HANDOFF_MODE)
    set ::SIGNOFF_MODE $mode
    set ::SIGNOFF_CORNER SS
    set ::SIGNOFF_ROLE slow
    set ::clock_tree_built 1
    read_spef $::env(HANDOFF_SPEF)
    if { [catch { read_sdc $::env(HANDOFF_SDC) } error] } {
      fail "$::env(HANDOFF_SDC): $error"
    }
    write_sdc -no_timestamp $out/${level}_$mode.sdc
  }
  view_sdc {
    # the functional constraints as the flow reads them, with scan_en free, for the timing views
    set ::clock_tree_built 1
    read_spef $::env(HANDOFF_SPEF)
    if { [catch { read_sdc $::env(HANDOFF_SDC) } error] } {
      fail "$::env(HANDOFF_SDC): $error"
    }
    write_sdc -no_timestamp $::env(HANDOFF_VIEW_SDC).full
    # write_timing_model counts an input's driving cell into every arc, so the views are written without it
    set input [open $::env(HANDOFF_VIEW_SDC).full]
    set output [open $::env(HANDOFF_VIEW_SDC) w]
    set dropped 0
    while { [gets $input line] >= 0 } {
      if { [string match "set_driving_cell *" $line] } {
        incr dropped
        continue
      }
      puts $output $line
    }
    close $input
    close $output
    puts "view SDC: $dropped set_driving_cell lines left out"
  }
  liberty {
    # one corner a session, so that each view keeps its own clock-to-output
    set corner $::env(HANDOFF_CORNER)
    read_spef $::env(HANDOFF_SPEF)
    if { [catch { read_sdc $::env(HANDOFF_VIEW_SDC) } error] } {
      fail "$::env(HANDOFF_VIEW_SDC): $error"
    }
    set driven [llength [lsearch -all -inline [split [read [set stream [open $::env(HANDOFF_VIEW_SDC)]]] \n] set_driving_cell*]]
    close $stream
    if { $driven } {
      fail "$::env(HANDOFF_VIEW_SDC) still sets $driven driving cells"
    }
    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]

    # only the tree's load cells, whose outputs drive no wire, may lack parasitics
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    puts $annotation
    set unannotated {}
    foreach line [split $annotation \n] {
      set line [string trim $line]
      if { [regexp {^\S+/\S+$} $line] && ![string match clkload*/Y $line] } { lappend unannotated $line }
    }
    if { [llength $unannotated] || ![regexp {Found 0 partially unannotated drivers} $annotation] } {
      fail "[llength $unannotated] drivers without parasitics from $::env(HANDOFF_SPEF), first [lrange $unannotated 0 4]"
    }
    write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
  }
  default {
    fail "no step $step"
  }
}
puts "HANDOFF VIEWS DONE: $level $step"
