# The closing round's island rule (flow/cmu/island_rails.tcl) on a final
# database: it passes where no rail of a repeater island carries more
# than two clock drivers, so that the rule would move nothing, and fails
# where it would move cells, naming them. The database is read and not
# written.
set odb $::env(ISLAND_ODB)
if {![file exists $odb]} {
  puts "island_rails: FAIL: no database $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
if {[catch {
  source [file join [file dirname [info script]] .. flow cmu island_rails.tcl]
  set moved [cmu_island_rail_swaps $block 2]
} message]} {
  puts "island_rails: FAIL: $message"
  exit 1
}
if {[dict size $moved]} {
  puts "island_rails: FAIL: the rule would move [dict size $moved] cells of $odb: [dict keys $moved]"
  exit 1
}
puts "island_rails: PASS: no island rail of $odb carries more than two clock drivers"
