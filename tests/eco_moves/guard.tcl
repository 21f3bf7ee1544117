# The ECO move list against a frozen database (eco/eco_moves.tcl)
#
# On the frozen top of GUARD_ODB: the level's own move list must apply,
# and three bad lists must each stop with their error: an instance that
# the database lacks, another master, and another place. Prints one line
# per case and exits non-zero on any case that does not behave so.
source [file join [file dirname [info script]] .. .. eco eco_moves.tcl]
source [file join [file dirname [info script]] .. .. eco cmu_eco_moves.tcl]

read_db $::env(GUARD_ODB)
set block [ord::get_db_block]
set failures 0

proc guard_case {block name moves expect} {
  upvar failures failures
  set status [catch {eco_apply_moves $block $moves} message]
  if {$expect eq "pass"} {
    set ok [expr {$status == 0}]
  } else {
    set ok [expr {$status != 0 && [string match "*$expect*" $message]}]
  }
  puts [format "guard: %s: expected %s, got %s: %s" $name $expect \
    [expr {$status ? "error" : "pass"}] [expr {$status ? $message : "[dict size $message] moved"}]]
  if {!$ok} {
    incr failures
  }
}

# The bad lists alter the first entry of the real one
lassign [lindex $eco_moves 0] name master x0 y0 x y
set missing [lreplace $eco_moves 0 0 [list ${name}_absent $master $x0 $y0 $x $y]]
set other_master [lreplace $eco_moves 0 0 [list $name BUFx2_ASAP7_75t_R $x0 $y0 $x $y]]
set other_place [lreplace $eco_moves 0 0 [list $name $master [expr {$x0 + 0.054}] $y0 $x $y]]

# The bad cases first, since the good one moves the cells
guard_case $block "instance missing" $missing "FLW-0982"
guard_case $block "another master" $other_master "FLW-0983"
guard_case $block "another place" $other_place "FLW-0983"
guard_case $block "move list of record" $eco_moves pass

if {$failures} {
  puts "guard: $failures cases wrong"
  exit 1
}
puts "guard: all cases as expected"
exit 0
