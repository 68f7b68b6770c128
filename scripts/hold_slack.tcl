# ----------------------------------------------------------------------------
# hold_slack.tcl : hold slack of every near endpoint, one corner
# ----------------------------------------------------------------------------

source [file dirname [info script]]/report_open.tcl

set output  $::env(HOLD_SLACKS)
set ceiling 60.0

set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
             -endpoint_path_count 1 -slack_max $ceiling]
if {![llength $paths]} {
  utl::error FLW 320 "no hold path under $ceiling ps at $corner"
}

set stream [open $output w]
puts $stream "# hold slack in ps at $corner, $mode mode, parasitics $parasitics"
foreach path $paths {
  puts $stream [format "%s %.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $stream
puts "hold slack of [llength $paths] endpoints under $ceiling ps written to $output"
