# STAGE REPORT
proc report_stage {file {endpoints ""}} {
  # SLACK AT EACH CORNER
  set channel [open $file w]
  foreach corner $::layout_corners {
    foreach {side name} {max setup min hold} {
      set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 -sort_by_slack -slack_max 0]
      set worst [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack]
      set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
      set tns 0.0
      foreach path $paths {
        set tns [expr {$tns + [get_property $path slack]}]
      }
      puts $channel [format "%-5s %-6s slack %8.3f tns %10.3f failing %d" $corner $name $wns $tns [llength $paths]]
    }
  }

  # SLACK OF EVERY ENDPOINT
  if {$endpoints != ""} {
    set table [open $endpoints w]
    foreach corner $::layout_corners {
      foreach {side name} {max setup min hold} {
        foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 -endpoint_path_count 1] {
          puts $table [format "%s\t%s\t%.4f\t%s" $corner $name [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
        }
      }
    }
    close $table
  }
  close $channel

  # CLOCKS, PATHS AND LIMITS
  report_clock_latency -digits 3 >> $file
  report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -digits 3 >> $file
  report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_design_area >> $file
}
