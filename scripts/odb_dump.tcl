# Writes what a database holds in text, so that two databases whose bytes
# differ can be compared by content (scripts/compare_builds.py --dump):
# its DEF, and every net's global-route guides in the order the database
# lists them (layer, via layer, rectangle, and the congested, jumper and
# connected-to-terminal flags), which DEF does not carry. The guides'
# internal ids are left out on purpose.
#
# openroad -exit -threads 1 scripts/odb_dump.tcl
#   with ODB_DUMP_IN (the .odb) and ODB_DUMP_OUT (folder for design.def
#   and guides.txt) in the environment.
foreach name {ODB_DUMP_IN ODB_DUMP_OUT} {
  if {![info exists ::env($name)]} {
    puts "odb_dump: FAIL: $name is not set"
    exit 1
  }
}
read_db $::env(ODB_DUMP_IN)
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  puts "odb_dump: FAIL: no block in $::env(ODB_DUMP_IN)"
  exit 1
}
file mkdir $::env(ODB_DUMP_OUT)
write_def [file join $::env(ODB_DUMP_OUT) design.def]
set out [open [file join $::env(ODB_DUMP_OUT) guides.txt] w]
set count 0
foreach net [$block getNets] {
  set name [$net getName]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    set via_name [expr {$via eq "NULL" || $via eq "" ? "-" : [$via getName]}]
    puts $out "$name [[$guide getLayer] getName] $via_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]\
 congested=[$guide isCongested] jumper=[$guide isJumper] term=[$guide isConnectedToTerm]"
    incr count
  }
}
close $out
puts "odb_dump: [llength [$block getNets]] nets, $count guides"
