# insertion delay of each partition
# The mean latency of the partition's registers at each corner, from its own clock report of the final stage.
# The partitions' views hold their clock tree inside every arc, so the top cannot measure it.
proc ::partition_insertion {} {
  set insertion {}
  foreach file $::env(PARTITION_CLOCK_REPORTS) {
    if { ![file exists $file] } {
      utl::error FLW 150 "clock report $file is missing"
    }
    set stream [open $file]
    set level {}
    while { [gets $stream line] >= 0 } {
      if { [regexp {^level (\S+)} $line -> name] } {
        set level $name
      } elseif { [regexp {^clock core_clk corner (\S+) registers \d+ min \S+ mean (\S+)} $line -> scene mean] } {
        dict set insertion $level $scene $mean
      }
    }
    close $stream
  }
  dict for {name pin} [::partition_clock_pins] {
    set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
    foreach scene {slow fast} {
      if { ![dict exists $insertion $master $scene] } {
        utl::error FLW 151 "no $scene register latency of $master in $::env(PARTITION_CLOCK_REPORTS)"
      }
    }
  }
  return $insertion
}

# middle of the north margin, between the clock port and the partitions' north edges
proc ::north_margin_y {} {
  set block [ord::get_db_block]
  set top 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] eq "BLOCK" } {
      set top [expr { max($top, [[$inst getBBox] yMax]) }]
    }
  }
  set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
  return [expr { ([$port_box yMin] + $top) / 2.0 / [$block getDbUnitsPerMicron] }]
}

# clock pin of every partition
proc ::partition_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] eq "BLOCK" && [$inst findITerm core_clk] ne "NULL" } {
      dict set pins [$inst getName] [$inst findITerm core_clk]
    }
  }
  return $pins
}

# latency of a clock pin at each corner, midway between early and late arrival
proc ::clock_pin_latency { pin } {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ (\S+) \S+ core_clk \^ \(clock prop\)} [$path tag] -> scene] } {
        dict lappend found $scene [expr { [$path arrival] * 1e9 }]
      }
    }
    $paths finish
  }
  set latency {}
  dict for {scene times} $found {
    dict set latency $scene [expr { ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 }]
  }
  return $latency
}

# mean latency of the top's own registers at each corner
proc ::register_latency {} {
  sta::worst_slack -max
  set sums {}
  set count 0
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if { [[[sta::sta_to_db_inst [$pin instance]] getMaster] getType] eq "BLOCK" } {
      continue
    }
    dict for {scene time} [::clock_pin_latency $pin] {
      if { ![dict exists $sums $scene] } {
        dict set sums $scene 0.0
      }
      dict set sums $scene [expr { [dict get $sums $scene] + $time }]
    }
    incr count
  }
  return [dict map {scene sum} $sums { expr { $sum / $count } }]
}

# how much later each partition's registers are clocked than the top's, at one corner
proc ::partition_lateness { insertion scene } {
  estimate_parasitics $::clock_parasitics
  set registers [dict get [::register_latency] $scene]
  set lateness {}
  dict for {name pin} [::partition_clock_pins] {
    set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
    set pin_latency [dict get [::clock_pin_latency [get_pins $name/core_clk]] $scene]
    dict set lateness $name [expr { $pin_latency + [dict get $insertion $master $scene] - $registers }]
  }
  return $lateness
}

# one buffer fed by a net, taking over the given loads, under the first free name of the stem
# Its output net takes the buffer's name with _net appended, because Yosys refuses a netlist in which a net
# and a cell share a name.
proc ::clock_stage { master net loads x y stem } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  while { [$block findInst $stem$index] ne "NULL" } {
    incr index
  }
  set name $stem$index
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
  return $inst
}

# a stage added while global routes stand, whose changed nets are routed at once
# Parasitics estimated between the start and the end of an incremental route left the resizer with an
# inconsistent state (EST-0104), so each stage is routed before the next measurement.
proc ::insert_clock_stage { master net loads x y stem } {
  if { $::clock_parasitics eq "-global_routing" } {
    global_route -start_incremental
  }
  set inst [::clock_stage $master $net $loads $x $y $stem]
  if { $::clock_parasitics eq "-global_routing" } {
    global_route -end_incremental
  }
  return $inst
}

# balance at the slow corner, where setup is judged
# Every load of the clock port's net heads either a partition's branch (named after its partition) or the
# register tree. The register tree is delayed at its head until no partition's registers are clocked after
# the top's, then each branch that is early is delayed at its head. Each loop stops within half a stage.
proc ::balance_partition_clocks { insertion delay_buffer } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port [$block findBTerm core_clk]
  set port_net [$port getNet]
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set x [expr { ([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu }]
  set y [::north_margin_y]

  set heads {}
  set root_loads {}
  foreach term [$port_net getITerms] {
    if { [regexp {^clock_(u_\w+)_(repeater|delay)\d+$} [[$term getInst] getName] -> name] } {
      dict set heads $name $term
    } else {
      lappend root_loads $term
    }
  }
  if { [dict size $heads] != [dict size [::partition_clock_pins]] } {
    utl::error FLW 154 "the clock port feeds branches to [dict keys $heads], not to every partition"
  }

  set scene slow
  set lateness [::partition_lateness $insertion $scene]
  set step 0.0
  set added 0
  while { [tcl::mathfunc::max {*}[dict values $lateness]] > $step / 2 } {
    if { $added >= 60 } {
      utl::error FLW 152 "the partitions still arrive after the top registers after $added stages"
    }
    set stage [::insert_clock_stage $delay_buffer $port_net $root_loads $x $y clock_register_delay]
    set root_loads [list [$stage findITerm A]]
    incr added
    set previous [tcl::mathfunc::max {*}[dict values $lateness]]
    set lateness [::partition_lateness $insertion $scene]
    set step [expr { $previous - [tcl::mathfunc::max {*}[dict values $lateness]] }]
  }
  utl::report "clock: $added stages added ahead of the register tree"

  # a branch's first stage is taken to move it by as much as the last stage moved the registers
  set stage_delay [expr { $added > 0 ? $step : 0.024 }]
  dict for {name head} $heads {
    set step $stage_delay
    set added 0
    while { [dict get $lateness $name] < -$step / 2 } {
      if { $added >= 60 } {
        utl::error FLW 153 "$name still arrives before the top registers after $added stages"
      }
      set stage [::insert_clock_stage $delay_buffer $port_net [list $head] $x $y clock_${name}_delay]
      set head [$stage findITerm A]
      incr added
      set previous [dict get $lateness $name]
      set lateness [::partition_lateness $insertion $scene]
      set step [expr { [dict get $lateness $name] - $previous }]
    }
    utl::report "clock: $added delay stages added ahead of the branch to $name"
  }
}

# the balance at every corner
proc ::report_partition_clocks { insertion } {
  estimate_parasitics $::clock_parasitics
  dict for {scene mean} [::register_latency] {
    utl::report [format "clock: corner %s top registers %.3f ns" $scene $mean]
    dict for {name pin} [::partition_clock_pins] {
      set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
      set pin_latency [dict get [::clock_pin_latency [get_pins $name/core_clk]] $scene]
      set inside [dict get $insertion $master $scene]
      utl::report [format "clock: corner %s %s pin %.3f + inside %.3f = %.3f ns, %+.3f ns from the top registers" \
        $scene $name $pin_latency $inside [expr { $pin_latency + $inside }] [expr { $pin_latency + $inside - $mean }]]
    }
  }
}
