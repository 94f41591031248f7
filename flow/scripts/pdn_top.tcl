set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# M5 straps serve the top's own rows and stop at the partitions, whose views obstruct M1 to M5.
# M8 and M9 run over the whole strip, and the M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# M8 pairs across the middle of every partition
# The drop analysis feeds a partition's current in at the middle of each of its M5 strap pins, and a middle
# that falls between two M8 straps of its net reaches them over up to 3 um of 0.12 um M5 (1.2% of VDD at the
# tracker). The banks' middle line therefore lies halfway between the straps of a VDD and VSS pair, and the
# tracker's lies exactly three pitches lower, which also puts a pair in the south margin, where pdngen would
# otherwise patch in straps of its own. Straps of 0.6 um stand 1.0 um apart, which the deck asks between
# long M8 edges (M8.S.8), so each net's middle point is 0.5 um of M5 from its strap. The width is bound by the
# via stacks to M5, whose M6 pads are as tall as the strap is wide: M6 allows 640 nm across its direction
# (M6.W.2), and no even multiple of 32 nm (M6.W.3).
set core_bottom [expr { [[$block getCoreArea] yMin] / double($dbu) }]
set bank [[$block findInst u_bank0] getBBox]
set tracker [[$block findInst u_tracker] getBBox]
set bank_middle [expr { ([$bank yMin] + [$bank yMax]) / 2.0 / $dbu }]
set tracker_middle [expr { ([$tracker yMin] + [$tracker yMax]) / 2.0 / $dbu }]
set m8_pitch [expr { ($bank_middle - $tracker_middle) / 3 }]
if { $m8_pitch < 3.2 || $m8_pitch > 8 } {
  utl::error FLW 143 "partition middles $bank_middle and $tracker_middle um give an M8 pitch of $m8_pitch um"
}
set m8_width 0.6
set m8_spacing 1.0
set m8_offset [expr { fmod($bank_middle - $m8_spacing / 2 - $m8_width / 2 - $core_bottom, $m8_pitch) }]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset

# M9 takes 57% of its area for the two rails
# The bumps stand in one row along the middle of the strip, so the current runs up to 66 um north and south
# on M9, which is thin (about 0.4 ohm a square). The first VDD strap is centred 2.0 um from the die's west
# edge, where the bump positions of signoff/dir_top.toml expect it.
set core_left [expr { [[$block getCoreArea] xMin] / double($dbu) }]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.2 -pitch 5.6 -offset [expr { 2.0 - $core_left }]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# stacked cuts 80 nm apart, or V6 and V7 stand 34 nm apart where the deck wants 45 (V6.S.1-2-3)
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.08
# vias between M8 and M9 at the kit's own cut pitch, or the GDS check of wires fails
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions
# via stacks from the M8 straps down to the partitions' M5 strap pins
# The core's M5 straps stop 0.5 um short of a partition. At the rows' 1 um keep-out they lost their vias to
# the first VDD rail above the tracker, which then fed its row over 60 um of M2 (30 mV of drop).
set block_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "BLOCK" && [$master getName] ni $block_masters } {
    lappend block_masters [$master getName]
  }
}
define_pdn_grid -name partitions -macro -cells $block_masters -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.08
