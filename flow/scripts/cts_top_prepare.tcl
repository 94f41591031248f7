source $::env(FLOW_SCRIPTS)/cts_prepare.tcl

# partitions leave the clock net while the register tree is built
# The tree builder would put the five partition clock pins on a macro tree of their own and balance it
# against the registers by its own measure. Each partition instead gets a branch of its own once the
# register tree stands (flow/scripts/cts_top.tcl).
set block [ord::get_db_block]
set ::partition_clocks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set pin [$inst findITerm core_clk]
  if { $pin eq "NULL" || [$pin getNet] eq "NULL" } {
    continue
  }
  dict set ::partition_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
utl::report "clock: [dict size $::partition_clocks] partition clock pins held off the tree"
