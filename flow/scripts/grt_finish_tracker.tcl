# the tracker's step after global routing: the repair on global routes, then input port buffers
source [file join [file dirname [file normalize [info script]]] grt_repair.tcl]

# input ports behind a buffer
# A scan input whose first flop needs no hold buffer is wired straight to that flop's SI pin (three ports in
# run 5, thirteen before global routing in run 6). Each input port that still meets logic directly gets a
# buffer beside its pin. This comes after every repair, since hold repair cannot insert ahead of a kept buffer.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
global_route -start_incremental
set buffered 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if { [$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK" } {
    continue
  }
  set bare 0
  foreach term [$net getITerms] {
    set master [[[$term getInst] getMaster] getName]
    if { [$term isInputSignal] && ![string match BUF* $master] && ![string match HB* $master] } {
      set bare 1
    }
  }
  if { !$bare } {
    continue
  }
  lassign [$port getFirstPinLocation] found x y
  set name [string map {[ _ ] _} [$port getName]]_input
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] -buffer_name $name \
    -net_name $name -location [list [expr { $x / double($micron) }] [expr { $y / double($micron) }]]
  incr buffered
}
utl::report "ports: $buffered input ports buffered after the repair on global routes"
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
global_connect
