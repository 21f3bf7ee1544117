# cmu after global placement

# Release the channel registers
source [file join [file dirname [info script]] channel_release.tcl]

# Repeat the nets that climb from the channel to the north band
source [file join [file dirname [info script]] climb_repeaters.tcl]

# Stitch the top's scan chains by location
source [file join [file dirname [info script]] scan_chains.tcl]

# Connect the supplies of cells that timing-driven placement added
global_connect
