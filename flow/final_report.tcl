# Final report

# Annotate each corner with the extracted parasitics. One read_spef
# without a corner leaves the fast corner's hold a few picoseconds off.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Report slack at each corner
source [file join [file dirname [info script]] report_slack.tcl]
cmu_report_slack final
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1
