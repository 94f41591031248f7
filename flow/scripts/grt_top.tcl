source $::env(FLOW_SCRIPTS)/scan_out_buffers.tcl

# M6 and M7 offered in full
# The global router counts half of the M6 tracks over a partition, because the partitions' views obstruct
# M5 below them. With the platform's adjustment of 0.25 the 590 nets that cross u_bank1 and u_bank2 then
# found about 3 tracks in each 0.57 um cell there, and 30 iterations left thousands of overflows.
# Detailed routing uses every M6 track that the supply stacks leave free.
set_global_routing_layer_adjustment M6 0
set_global_routing_layer_adjustment M7 0

# tied partition outputs
# The SDC holds the partitions' tied outputs at 0, so repair leaves their nets alone, and the 268 um
# net from u_bank0/rsp_data[2] to its flop in the hub had 566 ps of slew at global route. Each such net over
# 50 um gets buffers between the partition pin and its loads, evenly spaced and at most 60 um apart: with
# one buffer halfway, segments of up to 123 um reached their flops at 354 ps on the global routes once the
# limit held at every pin. Buffers and nets take prefixes of their own, because insert_buffer numbers both
# from one counter and a shared prefix gave 11 buffers the names of other buffers' nets, which Yosys and
# Icarus reject in the written netlist.
set micron [$block getDbUnitsPerMicron]
set tied_buffers 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if { ![$term isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$term getMTerm] getName]"]
    if { $pin eq {} || [sta::pin_case_logic_value $pin] ni {0 1} } {
      continue
    }
    lassign [$term getAvgXY] found driver_x driver_y
    set loads 0
    set load_x 0
    set load_y 0
    foreach load [$net getITerms] {
      if { $load ne $term } {
        lassign [$load getAvgXY] found x y
        set load_x [expr { $load_x + $x }]
        set load_y [expr { $load_y + $y }]
        incr loads
      }
    }
    if { $loads == 0 } {
      continue
    }
    set load_x [expr { $load_x / $loads }]
    set load_y [expr { $load_y / $loads }]
    if { abs($load_x - $driver_x) + abs($load_y - $driver_y) < 50 * $micron } {
      continue
    }
    # from the loads back to the partition pin, each buffer on the net that the pin drives
    set distance [expr { abs($load_x - $driver_x) + abs($load_y - $driver_y) }]
    set count [expr { max(1, int(ceil($distance / (60.0 * $micron))) - 1) }]
    for { set step $count } { $step >= 1 } { incr step -1 } {
      set fraction [expr { double($step) / ($count + 1) }]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [[$term getNet] getName]] \
        -buffer_name tied_buffer -net_name tied_net -location [list \
        [expr { ($driver_x + $fraction * ($load_x - $driver_x)) / $micron }] \
        [expr { ($driver_y + $fraction * ($load_y - $driver_y)) / $micron }]]
      incr tied_buffers
    }
  }
}
utl::report "tied: $tied_buffers buffers on tied partition outputs"
detailed_placement
global_connect
