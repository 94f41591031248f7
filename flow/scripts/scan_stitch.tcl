set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# chain counts from the shared package
set package_file [file join [file dirname $::env(FLOW_SCRIPTS)] .. rtl dir_pkg.sv]
set stream [open $package_file]
set package [read $stream]
close $stream

# the port's own clock, followed back through clock gates and buffers
proc clock_port { iterm } {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set bterms [$net getBTerms]
    if { [llength $bterms] > 0 } {
      return [[lindex $bterms 0] getName]
    }
    set driver {}
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver $term
      }
    }
    if { $driver eq {} } {
      return {}
    }
    set source {}
    foreach term [[$driver getInst] getITerms] {
      if { [$term isInputSignal] && [[$term getMTerm] getName] in {A CLK} } {
        set source $term
      }
    }
    if { $source eq {} } {
      return {}
    }
    set net [$source getNet]
  }
  return {}
}

# drivers left without a load, back to the first cell that still has one
proc remove_unloaded { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set drivers {}
  foreach term [$net getITerms] {
    if { ![$term isOutputSignal] } {
      return
    }
    lappend drivers [$term getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach term [$inst getITerms] {
      if { [$term isInputSignal] && [$term getNet] ne "NULL" } {
        lappend inputs [$term getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unloaded $input
    }
  }
}

# scan ports that no partition uses, in index order
# At the top the partitions' chains already reach their own slices of scan_in and scan_out.
set free_ports {}
foreach term [$block getBTerms] {
  if { ![regexp {^scan_in\[(\d+)\]$} [$term getName] -> index] } {
    continue
  }
  set net [$term getNet]
  if { $net eq "NULL" || [llength [$net getITerms]] == 0 } {
    lappend free_ports $index
  }
}
set free_ports [lsort -integer $free_ports]

# flops of each region, by the clock port that reaches them
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    dict lappend flops [clock_port [$inst findITerm CLK]] $inst
  }
}

set next_port 0
set report {}
foreach {region clock parameter} $::env(SCAN_REGIONS) {
  if { ![regexp "localparam int $parameter\\s*=\\s*(\\d+)\\s*;" $package -> chains] } {
    utl::error FLW 121 "$parameter not found in $package_file"
  }
  set members [expr { [dict exists $flops $clock] ? [dict get $flops $clock] : {} }]
  set count [llength $members]
  if { $count == 0 } {
    utl::error FLW 122 "no scan flops on $clock for region $region"
  }
  # Too few chains is reported and stitched anyway, so that placement goes on and the floorplan check fails on it.
  if { $count > 250 * $chains } {
    utl::warn FLW 123 "$region: $count flops need [expr { ($count + 249) / 250 }] chains of 250, $parameter is $chains"
  }
  if { $next_port + $chains > [llength $free_ports] } {
    utl::error FLW 124 "$region: $chains chains but only [llength $free_ports] free scan ports"
  }

  # west to east by placement, then equal shares in index order
  set ordered [lsort -integer -index 0 [lmap inst $members {
    list [lindex [$inst getLocation] 0] $inst
  }]]

  # Inside a share the chain snakes through columns, 10 um wide unless SCAN_COLUMN_WIDTH says otherwise,
  # up one and down the next, so that it runs west to east without crossing the whole height at every flop.
  # A step back inside a column is at most the column's width.
  set column_um [expr { [info exists ::env(SCAN_COLUMN_WIDTH)] ? $::env(SCAN_COLUMN_WIDTH) : 10 }]
  set column_width [expr { round($column_um * $dbu) }]
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set first [expr { $chain * $count / $chains }]
    set last [expr { ($chain + 1) * $count / $chains - 1 }]
    set share [lrange $ordered $first $last]
    set west [lindex $share 0 0]
    set keyed {}
    foreach item $share {
      lassign $item x inst
      set column [expr { ($x - $west) / $column_width }]
      set y [lindex [$inst getLocation] 1]
      lappend keyed [list $column [expr { $column % 2 ? -$y : $y }] $inst]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]

    set index [lindex $free_ports [expr { $next_port + $chain }]]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set net [$scan_in getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $net
    }
    foreach item $keyed {
      set inst [lindex $item 2]
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if { $net eq "NULL" } {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
      }
    }

    # The RTL ties scan_out low. The tie is replaced by the last flop, behind the port buffer if there is one.
    set load $scan_out
    set tied [$scan_out getNet]
    while { $tied ne "NULL" } {
      set driver {}
      foreach term [$tied getITerms] {
        if { [$term isOutputSignal] } {
          set driver $term
        }
      }
      if { $driver eq {} || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
        break
      }
      set load [[$driver getInst] findITerm A]
      set tied [$load getNet]
    }
    $load disconnect
    if { $tied ne "NULL" } {
      remove_unloaded $tied
    }
    $load connect $net
    lappend report [list $index $region $clock [llength $share]]
  }
  incr next_port $chains
  utl::report "scan stitch: region $region on $clock, $count flops in $chains chains,\
    [format %.1f [expr { double($count) / $chains }]] a chain, [expr { ($count + 239) / 240 }] chains at 240"
}

if { $next_port != [llength $free_ports] } {
  utl::error FLW 125 "[llength $free_ports] free scan ports but $next_port chains stitched"
}
foreach clock [dict keys $flops] {
  if { $clock ni $::env(SCAN_REGIONS) } {
    utl::error FLW 126 "[llength [dict get $flops $clock]] scan flops on '$clock', which no region names"
  }
}
foreach line $report {
  utl::report "scan chain [lindex $line 0]: [lindex $line 1] [lindex $line 2], [lindex $line 3] flops"
}

# cells that the stitch adds or removes join the supply nets at once
global_connect
