# ----------------------------------------------------------------------------
# bus_report.tcl : delay and bit spread of every crossing bus
# ----------------------------------------------------------------------------

source [file dirname [info script]]/report_open.tcl

set limit_delay  [report_limit delay 640]
set limit_spread [report_limit spread 120]

if {$mode ne "func"} {
  utl::error FLW 315 "the crossing buses are bounded in func mode only, not in $mode"
}

# ============================================================================
# Buses
# ============================================================================

# Each bus runs from its launch (a clock or the holding registers) to the
# first synchronizer stage or the capture registers, as the constraints
# bound it, with the bit count that the netlist must hold.
set buses {}
foreach lane {0 1 2 3} {
  set rx "g_lane\[$lane\].u_lane_rx"
  dict set buses "lane $lane write pointer" \
    [list 4 [get_clocks lane_clk$lane] [get_pins -quiet $rx/g_pointer_sync*.u_write_sync/meta*/D]]
  dict set buses "lane $lane read pointer" \
    [list 4 [get_clocks core_clk] [get_pins -quiet $rx/g_pointer_sync*.u_read_sync/meta*/D]]
}
dict set buses "bridge request" \
  [list 1 [get_clocks hclk] [get_pins -quiet u_reg_bridge/u_req_sync/meta*/D]]
dict set buses "bridge acknowledge" \
  [list 1 [get_clocks core_clk] [get_pins -quiet u_reg_bridge/u_ack_sync/meta*/D]]
dict set buses "bridge address and write data" \
  [list 29 [get_cells -quiet u_reg_bridge/hold_*] \
     [get_pins -quiet {u_reg_bridge/access_write*/D u_reg_bridge/reg_addr*/D u_reg_bridge/reg_wdata*/D}]]
dict set buses "bridge read data" \
  [list 32 [get_cells -quiet u_reg_bridge/read_hold*] [get_pins -quiet u_reg_bridge/br_rdata*/D]]

# ============================================================================
# Delay of each bit
# ============================================================================

# The delay of a bit runs from the launching clock pin to the capture D
# pin, so the launch clock's latency is taken out of the arrival.
set delays {}
foreach bus [dict keys $buses] {
  lassign [dict get $buses $bus] bits from to
  if {![llength $from] || [llength $to] != $bits} {
    report_miss "$bus: [llength $to] capture pins of $bits, [llength $from] launch objects"
    continue
  }
  foreach pin $to {
    set path_ends [find_timing_paths -from $from -to $pin -path_delay max]
    if {![llength $path_ends]} {
      report_miss "$bus: no path to [get_full_name $pin]"
      continue
    }
    set path_end [lindex $path_ends 0]
    set delay [expr {[sta::time_sta_ui [expr {[$path_end data_arrival_time] - [$path_end source_clk_latency]}]]}]
    dict set delays $bus [get_full_name $pin] $delay
  }
}

# ============================================================================
# Buses
# ============================================================================

report_line
report_line "Delay from the launching clock pin to each capture D pin, and the spread of"
report_line "these delays across the bits of a bus, in ps. A single bit has no spread."
report_line
report_line [format "%-30s %5s %8s %8s %8s  %s" bus bits min max spread result]
foreach bus [dict keys $buses] {
  if {![dict exists $delays $bus]} {
    report_line [format "%-30s %5d %8s %8s %8s  %s" $bus 0 - - - FAIL]
    continue
  }
  set times [dict values [dict get $delays $bus]]
  set low    [tcl::mathfunc::min {*}$times]
  set high   [tcl::mathfunc::max {*}$times]
  set spread [expr {$high - $low}]
  set result ok
  if {$high > $limit_delay} {
    report_miss [format "%s delay %.1f ps, limit %s ps" $bus $high $limit_delay]
    set result FAIL
  }
  if {$spread > $limit_spread} {
    report_miss [format "%s spread %.1f ps, limit %s ps" $bus $spread $limit_spread]
    set result FAIL
  }
  if {[llength $times] != [lindex [dict get $buses $bus] 0]} {
    set result FAIL
  }
  report_line [format "%-30s %5d %8.1f %8.1f %8.1f  %s" $bus [llength $times] $low $high $spread $result]
}
report_line [format "limits: delay %s ps, spread %s ps" $limit_delay $limit_spread]

# ============================================================================
# Bits
# ============================================================================

report_line
report_line "Delay of each bit, in ps."
report_line
report_line [format "%-30s %-66s %8s" bus "capture pin" delay]
dict for {bus bits} $delays {
  foreach pin [lsort -dictionary [dict keys $bits]] {
    report_line [format "%-30s %-66s %8.1f" $bus $pin [dict get $bits $pin]]
  }
}

report_end
