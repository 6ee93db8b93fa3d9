# setup and hold at each corner, with the parasitics that the caller estimated
proc timing_summary {file_name} {
  set summary [open $file_name w]
  puts $summary [format "%-6s %12s %14s %12s %14s" corner "setup wns" "setup tns" "hold wns" "hold tns"]
  foreach corner $::env(CORNERS) {
    set figures {}
    foreach side {max min} {
      lappend figures [sta::worst_slack -scene $corner -$side] [sta::total_negative_slack -scene $corner -$side]
    }
    puts $summary [format "%-6s %9.1f ps %11.1f ps %9.1f ps %11.1f ps" $corner {*}$figures]
  }
  close $summary
  puts [exec cat $file_name]

  foreach corner $::env(CORNERS) {
    report_checks -scenes $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
      > [file rootname $file_name]_$corner.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
      >> [file rootname $file_name]_$corner.rpt
  }
}
