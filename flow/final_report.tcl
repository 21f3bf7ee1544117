# Final report

# Annotate each corner with the extracted parasitics. One read_spef
# without a corner leaves the fast corner's hold a few picoseconds off.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Report slack at each corner
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "final: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1
