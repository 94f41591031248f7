# srams leave the clock net during tree building
# The tree builder puts macros on a tree of their own, which clocked the srams well ahead of their registers.
# Each sram clock pin is taken off its net here and joins the tree again once it stands, at the clock input
# of the gate that clocks its write data, so that sram and write data see nearly the same arrival.
set block [ord::get_db_block]
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set pin [$inst findITerm clk]
  if { $pin eq "NULL" || [$pin getNet] eq "NULL" } {
    continue
  }

  # registers behind the write data, through the test mux and any other gates
  set gates {}
  set frontier {}
  foreach term [$inst getITerms] {
    if { [string match wd_in* [[$term getMTerm] getName]] && [$term getNet] ne "NULL" } {
      lappend frontier [$term getNet]
    }
  }
  for { set depth 0 } { $depth < 4 && [llength $frontier] > 0 } { incr depth } {
    set next {}
    foreach net $frontier {
      foreach term [$net getITerms] {
        if { ![$term isOutputSignal] } {
          continue
        }
        set driver [$term getInst]
        if { [[$driver getMaster] isSequential] } {
          set clock_net [[$driver findITerm CLK] getNet]
          foreach source [$clock_net getITerms] {
            if { [$source isOutputSignal] && [string match ICG* [[[$source getInst] getMaster] getName]] } {
              dict incr gates [[$source getInst] getName]
            }
          }
        } else {
          foreach input [$driver getITerms] {
            if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
              lappend next [$input getNet]
            }
          }
        }
      }
    }
    set frontier [lsort -unique $next]
  }

  # the gate that clocks most of the write data, else the nearest register on the same clock
  set gate {}
  set most 0
  dict for {name count} $gates {
    if { $count > $most } {
      set gate $name
      set most $count
    }
  }
  set neighbours {}
  foreach term [[$pin getNet] getITerms] {
    set other [$term getInst]
    if { $other ne $inst && [[$other getMaster] getType] ne "BLOCK" && [[$other getMaster] isSequential] } {
      lappend neighbours [$other getName]
    }
  }
  dict set ::sram_clocks [$inst getName] [list $gate $neighbours]
  $pin disconnect
}
utl::report "clock: [dict size $::sram_clocks] sram clock pins held off the tree"

# clock gates to the middle of their registers
# Placement leaves a gate beside its enable logic, up to 54 um from the registers it clocks, and the branch
# below it then starts with one long trunk. Note that the tree builder moves the gates again while it builds
# the tree, so the large gates of the bank still end far from their registers.
set moved 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if { $net eq "NULL" } {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach term [$net getITerms] {
    if { [$term getIoType] eq "INPUT" } {
      lassign [[$term getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if { $count == 0 } {
    continue
  }
  $inst setLocation [expr { $sum_x / $count }] [expr { $sum_y / $count }]
  incr moved
}
detailed_placement
utl::report "clock: $moved clock gates moved to the centroid of their registers"
