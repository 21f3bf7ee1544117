# cmu_tile scan chains

# Load the shared stitching procs
source [file join [file dirname [info script]] .. scan_stitch.tcl]

# Stitch the scan flops into four chains of equal length by location. The
# flops are cut into four columns by x, and each chain runs down the west
# half of its column and back up the east half, so that both of its ends
# lie near the pins on the north edge. Rows of 2.7 um are walked in
# alternate directions.
set chain_count 4
set row_height 2.7

set flops [scan_flops]
set total [llength $flops]
if {$total < $chain_count} {
  utl::error FLW 931 "scan_chains.tcl: only $total scan flops"
}
set flops [lsort -real -index 1 $flops]

# Order one half column in rows from north to south, or the reverse
proc scan_walk {flops downward row_height} {
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr {int(floor([lindex $flop 2] / $row_height))}] $flop
  }
  set order [lsort -integer [dict keys $rows]]
  if {$downward} {
    set order [lreverse $order]
  }
  set walk {}
  set eastward 1
  foreach row $order {
    set row_flops [lsort -real -index 1 [dict get $rows $row]]
    if {!$eastward} {
      set row_flops [lreverse $row_flops]
    }
    lappend walk {*}$row_flops
    set eastward [expr {!$eastward}]
  }
  return $walk
}

# Split the columns and walk each one
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $total / $chain_count}]
  set column [lrange $flops $start [expr {$end - 1}]]
  set middle [expr {[llength $column] / 2}]
  set walk [concat [scan_walk [lrange $column 0 [expr {$middle - 1}]] 1 $row_height] \
                   [scan_walk [lrange $column $middle end] 0 $row_height]]
  lappend chains $chain "" $walk
  set start $end
}

# Connect the chains
scan_stitch $chains
