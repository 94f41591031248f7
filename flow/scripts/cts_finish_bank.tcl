source [file join $::env(FLOW_SCRIPTS) cts_finish.tcl]

# sram clock pins behind a buffer
# The srams join the tree once it is built, at the clock input of their write gate. That net was sized
# without them, and two sram pins on one BUFx8 leaf put the registers of the write gate behind it 69 ps
# after the mean register arrival on the global routes. Each sram takes a buffer of its own, and timing is
# repaired again.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set buffered 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set pin [$inst findITerm clk]
  if { $pin eq "NULL" || [$pin getNet] eq "NULL" } {
    continue
  }
  set net [$pin getNet]
  set driver {}
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      set driver [$term getInst]
    }
  }
  if { $driver eq {} } {
    continue
  }
  set name [string map {\\ {} [ _ ] _ . _} [$inst getName]]
  set buffer [odb::dbInst_create $block $master ${name}_clock_buffer]
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block ${name}_clock]
  $sram_net setSigType CLOCK
  $pin disconnect
  $pin connect $sram_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $sram_net
  incr buffered
}
utl::report "clock: $buffered sram clock pins buffered off their write gate's clock net"

detailed_placement
estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 40
detailed_placement
global_connect
