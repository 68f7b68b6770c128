# ----------------------------------------------------------------------------
# router_report.tcl : violations left in a detailed router's report
# ----------------------------------------------------------------------------

# detailed_route -output_drc writes one entry a violation, each opening
# with "violation type:", and an empty file when none is left. A missing
# report stops the session, and so does any violation.
proc check_router_report {report} {
  if {![file exists $report]} {
    utl::error FLW 92 "router report $report missing"
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  set count [regexp -all -line {^violation type:} $text]
  if {$count} {
    utl::error FLW 91 "detailed_route left $count violations ($report)"
  }
  if {[string trim $text] ne ""} {
    utl::error FLW 93 "router report $report not understood"
  }
  puts "router report $report: no violation"
}
