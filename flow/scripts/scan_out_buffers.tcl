set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# chain ends behind a buffer
# A chain that ended on a port register drove scan_out straight from its QN, and the wire to the scan pins
# made that register's clock-to-output 165 ps. A buffer beside the flop takes the wire, and repair then
# sees a net of its own.
set added 0
foreach port [$block getBTerms] {
  if { ![string match scan_out* [$port getName]] } {
    continue
  }
  set net [$port getNet]
  set driver {}
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      set driver $term
    }
  }
  if { $driver eq {} || ![[[$driver getInst] getMaster] isSequential] } {
    continue
  }
  set name [string map {[ _ ] _} [$port getName]]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  lassign [[$driver getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set port_net [odb::dbNet_create $block ${name}_port]
  $port disconnect
  $port connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  incr added
}
utl::report "scan: $added chain ends buffered before their scan_out pins"

detailed_placement
global_connect
