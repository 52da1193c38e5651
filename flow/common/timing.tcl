# STAGE TIMING
# Worst and total slack at every corner, the cell area, and the worst paths.
proc report_stage_timing {file} {
  set handle [open $file w]
  foreach name [sta::scenes] {
    puts $handle [format "%-6s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $name \
      [sta::worst_slack -max -corner $name] [sta::total_negative_slack -max -corner $name] \
      [sta::worst_slack -min -corner $name]]
  }
  close $handle
  report_design_area >> $file
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
}

# LONG PATHS
# One line per failing endpoint group: slack, start and end register, and the number of cells on
# the data path (logic levels, buffers included).
proc report_long_paths {file count args} {
  set handle [open $file w]
  puts $handle [format "%9s %6s  %-50s %s" slack levels start end]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack {*}$args] {
    set path [$path_end path]
    set start [[$path start_path] pin]
    set pins [lreverse [$path pins]]
    set levels 0
    set last ""
    foreach pin [lrange $pins [lsearch -exact $pins $start] end] {
      set inst [$pin instance]
      if {$inst ne "NULL" && [$pin is_driver] && $inst ne $last} {
        incr levels
        set last $inst
      }
    }
    puts $handle [format "%9.1f %6d  %-50s %s" [expr {[$path_end slack] * 1e12}] [expr {$levels - 1}] \
      [get_full_name $start] [get_full_name [$path_end pin]]]
  }
  close $handle
}
