set block [ord::get_db_block]

# srams back on the tree
# An sram joins the net at the clock input of the gate that clocks its write data. Without such a gate it takes
# the leaf net of the nearest register that shared its clock before the tree was built.
dict for {name choice} $::sram_clocks {
  lassign $choice gate neighbours
  set inst [$block findInst $name]
  if { $gate ne {} } {
    set net [[[$block findInst $gate] findITerm CLK] getNet]
    set reason "the clock input of $gate"
  } else {
    lassign [[$inst findITerm clk] getAvgXY] found x y
    set nearest {}
    set best 0
    foreach neighbour $neighbours {
      set flop [$block findInst $neighbour]
      lassign [$flop getLocation] fx fy
      set distance [expr { abs($fx - $x) + abs($fy - $y) }]
      if { $nearest eq {} || $distance < $best } {
        set nearest $flop
        set best $distance
      }
    }
    set net [[$nearest findITerm CLK] getNet]
    set reason "the leaf of [$nearest getName]"
  }
  [$inst findITerm clk] connect $net
  utl::report "clock: $name on [$net getName], $reason"
}

# repair against the propagated clocks and the port budgets from the mean arrival
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# skew and hold before repair
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay min -corner fast -group_path_count 3 -format summary
report_checks -path_delay min -corner fast -fields {slew capacitance} -digits 3

# Every fakeram input needs about 50 ps of hold, and with plain buffers the bank's repair stopped at the
# buffer limit (RSZ-0060). The delay cells (HB*) are freed for it, and the limit is doubled to 40%.
unset_dont_use [get_lib_cells */HB*]
repair_timing_helper -max_buffer_percent 40
detailed_placement
global_connect
