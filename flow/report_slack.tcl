# Worst slack at each corner

proc cmu_report_slack {prefix {stage ""}} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s: %s%s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $prefix $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}
