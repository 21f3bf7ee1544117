# Scan flop replacement

# Replace every DFFHQN by the SDFH of the same drive and Vt. SE joins
# scan_en now, and SI stays open until the chains are stitched by location
# after global placement. Neither cell has a reset pin, and both drive only
# QN, so D, CLK and QN carry over unchanged.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set replaced 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $old_master -> drive vt]} {
    continue
  }
  set new_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
  if {$new_master eq "NULL"} {
    utl::error FLW 946 "scan_replace.tcl: no SDFHx${drive}_ASAP7_75t_${vt} for [$inst getName]"
  }
  set name [$inst getName]
  set module [$inst getModule]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $new_master $name]
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $scan_flop
  }
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm CLK] connect $clock
  if {$output ne "NULL"} {
    [$scan_flop findITerm QN] connect $output
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr replaced
}

# Count the flops left over. Every flop of the level must be on a chain.
# The tile's clock gates are sequential cells too, but they hold no state
# that scan must reach, so ICG cells are passed over.
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  if {![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    lappend left [$inst getName]
  }
}
if {[llength $left]} {
  utl::error FLW 942 "scan_replace.tcl: [llength $left] flops without a scan twin remain: [lrange $left 0 3]"
}
puts "scan_replace.tcl: $replaced flops replaced by SDFH"
