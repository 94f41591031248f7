source [file join $::env(FLOW_SCRIPTS) cts_prepare.tcl]

# clock gates copied by region
# The srams stand in a row from the south edge to y = 85 um, so the registers of the data, decode and update
# gates sit in the two channels between them and in the band above. One gate for all three regions drives a
# trunk across the srams, which put the far channel's port registers 65 ps after the mean arrival. Each
# region with enough registers gets a copy of the gate, so that the tree below every copy stays inside one
# channel and no tree buffer is legalized beside a macro. A copy in a channel stands at the mouth of the
# channel above its registers' centroid. With the copies at the centroids, the tree from the clock pin to the
# gates reached the foot of both channels, crossed the srams twice and lost 100 ps on the global routes.
# The tree builder moves every gate to the centroid of its registers, so the channel copies are held FIRM
# once legalized.
set block [ord::get_db_block]
set ::bank_macro_spans {}
set ::bank_macro_top 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    set box [$inst getBBox]
    lappend ::bank_macro_spans [$box xMin]
    set ::bank_macro_top [expr { max($::bank_macro_top, [$box yMax]) }]
  }
}
set ::bank_macro_spans [lsort -integer $::bank_macro_spans]

proc bank_region { x y } {
  if { $y >= $::bank_macro_top } {
    return top
  }
  set index 0
  foreach left $::bank_macro_spans {
    if { $x < $left } {
      break
    }
    incr index
  }
  return channel$index
}

set least 32
set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}

set copies 0
set held {}
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  if { $net eq "NULL" } {
    continue
  }

  # registers by region
  set groups {}
  foreach term [$net getITerms] {
    if { [$term getIoType] ne "INPUT" } {
      continue
    }
    lassign [[$term getInst] getLocation] x y
    dict lappend groups [bank_region $x $y] $term
  }
  set large {}
  dict for {region terms} $groups {
    if { [llength $terms] >= $least } {
      lappend large $region
    }
  }
  if { [llength $large] < 2 } {
    continue
  }

  # centroids of the large regions, and small ones joined to the nearest
  set centres {}
  foreach region $large {
    set sum_x 0
    set sum_y 0
    foreach term [dict get $groups $region] {
      lassign [[$term getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength [dict get $groups $region]]
    dict set centres $region [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
  }
  dict for {region terms} $groups {
    if { $region in $large } {
      continue
    }
    foreach term $terms {
      lassign [[$term getInst] getLocation] x y
      set nearest {}
      set best 0
      dict for {other centre} $centres {
        lassign $centre cx cy
        set distance [expr { abs($cx - $x) + abs($cy - $y) }]
        if { $nearest eq {} || $distance < $best } {
          set nearest $other
          set best $distance
        }
      }
      dict lappend groups $nearest $term
    }
    dict unset groups $region
  }

  # the largest region keeps the gate
  set keep [lindex $large 0]
  foreach region $large {
    if { [llength [dict get $groups $region]] > [llength [dict get $groups $keep]] } {
      set keep $region
    }
  }
  set master [$gate getMaster]
  set summary {}
  foreach region $large {
    set terms [dict get $groups $region]
    lassign [dict get $centres $region] cx cy
    if { $region ne "top" } {
      set cy [expr { $::bank_macro_top - 2 * [$block getDbUnitsPerMicron] }]
    }
    if { $region eq $keep } {
      $gate setLocation $cx $cy
      if { $region ne "top" } {
        lappend held $gate
      }
      lappend summary "$region [llength $terms] (kept)"
      continue
    }
    set copy [odb::dbInst_create $block $master "[$gate getName]_$region"]
    set copy_net [odb::dbNet_create $block "[$net getName]_$region"]
    $copy_net setSigType [$net getSigType]
    foreach term [$gate getITerms] {
      set pin [[$term getMTerm] getName]
      if { $pin eq "GCLK" } {
        [$copy findITerm $pin] connect $copy_net
      } elseif { [$term getNet] ne "NULL" } {
        [$copy findITerm $pin] connect [$term getNet]
      }
    }
    foreach term $terms {
      $term disconnect
      $term connect $copy_net
    }
    $copy setLocation $cx $cy
    $copy setPlacementStatus PLACED
    if { $region ne "top" } {
      lappend held $copy
    }
    incr copies
    lappend summary "$region [llength $terms]"
  }
  utl::report "clock: [$gate getName] by region, [join $summary {, }]"
}
utl::report "clock: $copies clock gate copies placed among their registers"

# scan inputs behind a buffer
# A chain whose first flop stands next to its scan_in pin is reached with no cell between, and the hold
# repair after the tree left such an input 26 ps short at SS without adding a buffer (RSZ-0064). A buffer
# beside the flop gives the repair a driver of its own to delay, and the port one known load. The port keeps
# its own net, whose name the netlist reads as the port.
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set added 0
foreach port [$block getBTerms] {
  if { ![string match scan_in* [$port getName]] } {
    continue
  }
  set net [$port getNet]
  set flop {}
  foreach term [$net getITerms] {
    if { [[[$term getInst] getMaster] isSequential] } {
      set flop [$term getInst]
    }
  }
  if { $flop eq {} } {
    continue
  }
  set name [string map {[ _ ] _} [$port getName]]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  lassign [$flop getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set load_net [odb::dbNet_create $block ${name}_load]
  foreach term [$net getITerms] {
    $term disconnect
    $term connect $load_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $load_net
  incr added
}
utl::report "scan: $added scan inputs buffered before their first flop"

global_connect
detailed_placement
foreach gate $held {
  $gate setPlacementStatus FIRM
}
