set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if { $scan_enable eq "NULL" } {
  utl::error FLW 111 "no scan_en net in [$block getName]"
}

# flops excluded by name
# Synchronizer flops stay plain flops, so that no chain ends on or passes through a crossing.
set excluded {}
if { [info exists ::env(SCAN_EXCLUDE)] } {
  set excluded $::env(SCAN_EXCLUDE)
}

# swap DFFHQN for SDFH of the same drive and Vt
# The two masters differ in pins, so swapMaster refuses them and each flop is rebuilt under its own name,
# in the fence group of the flop it replaces.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([1-3])_ASAP7_75t_([A-Z]+)$} $master -> drive vt] } {
    if { [[$inst getMaster] isSequential] } {
      dict incr kept $master
    }
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $excluded {
    if { [string match $pattern $name] } {
      set skip 1
    }
  }
  if { $skip } {
    dict incr kept "$master (excluded)"
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  if { $group ne "NULL" } {
    $group addInst $scan_flop
  }
  dict for {pin net} $nets {
    if { $net ne "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

utl::report "scan swap: $swapped flops replaced by SDFH"
dict for {master count} $kept {
  utl::report "scan swap: $count $master kept"
}

# cell area after the swap, which the starting utilization is measured on
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / [$block getDbUnitsPerMicron] ** 2 }]
  if { [$master getType] eq "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / [$block getDbUnitsPerMicron] ** 2 }]
utl::report [format "scan swap: cells %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area $core_area [expr { 100 * ($cell_area + $macro_area) / $core_area }]]
