source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CLOCK_STAGE)
load_design $stage.odb $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# parasitics of the stage
# Routed stages read the extracted SPEF for each corner, since a single read_spef annotates one corner only.
set spef [file join $::env(RESULTS_DIR) 6_final.spef]
if { [string match 6_* $stage] && [file exists $spef] } {
  foreach scene [sta::scenes] {
    read_spef -corner $scene $spef
  }
} elseif { [string match 5_* $stage] || [string match 6_* $stage] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# latency of one clock pin, midway between early and late as the port budgets count it
proc pin_latency { pin clock_name } {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { ![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene clock] } {
        continue
      }
      if { $clock ne $clock_name } {
        continue
      }
      set time [expr { [$path arrival] * 1e9 }]
      dict lappend found $scene $time
    }
    $paths finish
  }
  set latency {}
  dict for {scene times} $found {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    dict set latency $scene [expr { ($low + $high) / 2 }]
  }
  return $latency
}

# arrivals are searched on demand, and the path iterator finds none before a timing query
sta::worst_slack -max

# sinks by kind
set registers {}
set gates {}
set macros {}
foreach pin [all_registers -clock_pins] {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if { [$master getType] eq "BLOCK" } {
    lappend macros $pin
  } else {
    lappend registers $pin
  }
}
foreach inst [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
  lappend gates [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  foreach term [$inst getITerms] {
    if { [$term isClocked] || [string match *clk* [[$term getMTerm] getName]] } {
      set pin [get_pins -quiet [$inst getName]/[[$term getMTerm] getName]]
      if { $pin ne "" && $pin ni $macros } {
        lappend macros $pin
      }
    }
  }
}

set report [file join $::env(REPORTS_DIR) clock_$stage.rpt]
set stream [open $report w]
puts $stream "level $::env(DESIGN_NAME) stage $stage"

# insertion delay and skew at this level
# Each line gives the count, least, mean and greatest latency in ns, and the spread across the group.
set figures {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach {kind pins} [list registers $registers gates $gates macros $macros] {
    set times {}
    foreach pin $pins {
      dict for {scene time} [pin_latency $pin $clock_name] {
        dict lappend times $scene $time
      }
    }
    dict for {scene values} $times {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
      dict set figures $clock_name $scene $kind [list $low $mean $high]
      puts $stream [format "clock %s corner %s %s %d min %.3f mean %.3f max %.3f spread %.3f" \
        $clock_name $scene $kind [llength $values] $low $mean $high [expr { $high - $low }]]
    }
  }
}

# across levels
# A hardened block's registers arrive at the top's latency to its clock pin plus the block's own, which
# comes from the block's report of the same kind (CLOCK_BLOCK_REPORTS).
if { [info exists ::env(CLOCK_BLOCK_REPORTS)] && $::env(CLOCK_BLOCK_REPORTS) ne "" } {
  set own {}
  foreach file $::env(CLOCK_BLOCK_REPORTS) {
    if { ![file exists $file] } {
      utl::error FLW 140 "clock report $file is missing"
    }
    set input [open $file]
    set level ""
    while { [gets $input line] >= 0 } {
      if { [regexp {^level (\S+)} $line -> name] } {
        set level $name
      } elseif { [regexp {^clock (\S+) corner (\S+) registers \d+ min (\S+) mean (\S+) max (\S+)} $line \
          -> clock_name scene low mean high] } {
        dict set own $level $clock_name $scene [list $low $mean $high]
      }
    }
    close $input
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { ![dict exists $own $master] } {
      continue
    }
    dict for {clock_name scenes} [dict get $own $master] {
      set pin [get_pins -quiet [$inst getName]/$clock_name]
      if { $pin eq "" } {
        utl::error FLW 141 "[$inst getName] has no pin $clock_name"
      }
      dict for {scene top} [pin_latency $pin $clock_name] {
        if { ![dict exists $scenes $scene] } {
          utl::error FLW 142 "the report of $master has no corner $scene"
        }
        lassign [dict get $scenes $scene] low mean high
        set low [expr { $top + $low }]
        set high [expr { $top + $high }]
        puts $stream [format "clock %s corner %s block %s top %.3f registers min %.3f mean %.3f max %.3f" \
          $clock_name $scene [$inst getName] $top $low [expr { $top + $mean }] $high]
        if { [dict exists $figures $clock_name $scene registers] } {
          lassign [dict get $figures $clock_name $scene registers] top_low top_mean top_high
          dict set figures $clock_name $scene registers \
            [list [expr { min($top_low, $low) }] $top_mean [expr { max($top_high, $high) }]]
        }
      }
    }
  }
  dict for {clock_name scenes} $figures {
    dict for {scene kinds} $scenes {
      if { [dict exists $kinds registers] } {
        lassign [dict get $kinds registers] low mean high
        puts $stream [format "clock %s corner %s all levels min %.3f max %.3f spread %.3f" \
          $clock_name $scene $low $high [expr { $high - $low }]]
      }
    }
  }
}
close $stream

# the tool's own skew figures, for comparison
tee -file $report -append -quiet { report_clock_skew -setup }
tee -file $report -append -quiet { report_clock_skew -hold }
puts [exec cat $report]
