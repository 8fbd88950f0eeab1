# STAGE REPORT
# Worst and total negative slack of each corner for setup and hold over all
# path groups, a line each, so that stages can be compared with grep.
proc report_stage_timing {stage file} {
  set out [open $file w]
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set worst 1e30
      foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
      set total 0.0
      set failing [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0.0]
      foreach path $failing {
        set total [expr {$total + [get_property $path slack]}]
      }
      puts $out [format "%s %s %s wns_ps %.1f tns_ps %.1f failing %d" \
        $stage $corner $check $worst $total [llength $failing]]
    }
  }
  close $out
}
