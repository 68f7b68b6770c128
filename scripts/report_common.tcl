# ----------------------------------------------------------------------------
# report_common.tcl : output, limits and verdict of a report
# ----------------------------------------------------------------------------

# Each report writes its lines to stdout and to the file named by REPORT.
set report_misses {}
set report_channel ""
if {[info exists ::env(REPORT)]} {
  file mkdir [file dirname $::env(REPORT)]
  set report_channel [open $::env(REPORT) w]
}

proc report_line {{text ""}} {
  puts $text
  if {$::report_channel ne ""} {
    puts $::report_channel $text
    flush $::report_channel
  }
}

# Files are named from the repository root, where make runs, so that a
# report reads the same on every machine.
proc report_path {path} {
  set root [pwd]/
  if {[string first $root $path] == 0} {
    return [string range $path [string length $root] end]
  }
  return $path
}

proc report_miss {text} {
  lappend ::report_misses $text
}

# A limit can be tightened from the environment (LIMIT_SKEW=40, say) but
# never loosened.
proc report_limit {name value} {
  set variable LIMIT_[string toupper $name]
  if {[info exists ::env($variable)] && $::env($variable) < $value} {
    report_line [format "%s tightened from %s to %s" $variable $value $::env($variable)]
    return $::env($variable)
  }
  return $value
}

proc report_end {} {
  report_line
  foreach miss $::report_misses {
    report_line "MISS $miss"
  }
  set verdict [expr {[llength $::report_misses] ? "FAIL" : "PASS"}]
  report_line $verdict
  if {$::report_channel ne ""} {
    close $::report_channel
  }
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}
