# Tile after global placement

# Stitch the scan chains by location
source [file join [file dirname [info script]] scan_chains.tcl]

# Connect the supplies of cells that timing-driven placement added
global_connect
