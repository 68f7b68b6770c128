# ----------------------------------------------------------------------------
# hold_buffers.tcl : hold buffers by endpoint class and stage
# ----------------------------------------------------------------------------

source [file dirname [info script]]/report_common.tcl

set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$::env(BUILD_DIR)/6_final.odb"}]
read_db $database
report_line "database     [report_path $database]"

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Names given by the stages
#   hold_request_N          repair, once on each framer request net
#   hold_func_N, _shift_N   repair, at the endpoint in that mode
#   hold_port_N             repair in shift mode, on a scan port's net
#   holdN                   repair_timing -hold, repair or global route
#   eco_hold_N              the timing ECO
proc stage_of {name} {
  set leaf [lindex [split $name /] end]
  foreach {pattern stage} {
    {^hold_request_\d+$}  request
    {^hold_func_\d+$}     repair_func
    {^hold_shift_\d+$}    repair_shift
    {^hold_port_\d+$}     scan_port
    {^hold\d+$}           repair_timing
    {^eco_hold_\d+$}      eco
  } {
    if {[regexp $pattern $leaf]} {
      return $stage
    }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Endpoint classes behind a buffer, through further hold buffers
proc classes_behind {inst} {
  set classes {}
  set pending [list $inst]
  set seen {}
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    set net [output_net $current]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      dict set classes output_port 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load   [$iterm getInst]
      set master [$load getMaster]
      set pin    [[$iterm getMTerm] getName]
      if {[stage_of [$load getName]] ne ""} {
        lappend pending $load
      } elseif {[$master isBlock]} {
        dict set classes sram_pin 1
      } elseif {[$master isSequential] && $pin eq "SI"} {
        dict set classes scan_input 1
      } elseif {[$master isSequential]} {
        dict set classes register_data 1
      } else {
        dict set classes logic 1
      }
    }
  }
  return [dict keys $classes]
}

# ============================================================================
# Count
# ============================================================================

set class_order {scan_input register_data sram_pin output_port logic mixed}
set stage_order {request repair_func repair_shift scan_port repair_timing eco}
set total_count 0
set total_area  0.0
array set count {}
array set area  {}
foreach inst [$block getInsts] {
  set stage [stage_of [$inst getName]]
  if {$stage eq ""} {
    continue
  }
  set classes [classes_behind $inst]
  if {![llength $classes]} {
    report_miss "hold buffer [$inst getName] drives no endpoint"
    continue
  }
  set class [expr {[llength $classes] == 1 ? [lindex $classes 0] : "mixed"}]
  set master [$inst getMaster]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  foreach key [list "$class,$stage" "$class,all" "all,$stage"] {
    if {![info exists count($key)]} {
      set count($key) 0
      set area($key)  0.0
    }
    incr count($key)
    set area($key) [expr {$area($key) + $cell_area}]
  }
  incr total_count
  set total_area [expr {$total_area + $cell_area}]
}

if {!$total_count} {
  report_miss "no hold buffer in $database"
  report_end
}

# ============================================================================
# Table
# ============================================================================

report_line
report_line "Hold buffers by the class of the endpoint that they delay and by the"
report_line "stage that placed them, as count / area in um2."
report_line
set header [format "%-14s" class]
foreach stage [concat $stage_order all] {
  append header [format " %17s" $stage]
}
report_line $header
foreach class [concat $class_order all] {
  set line [format "%-14s" $class]
  set any 0
  foreach stage [concat $stage_order all] {
    set key "$class,$stage"
    if {$class eq "all" && $stage eq "all"} {
      append line [format " %17s" [format "%d / %.1f" $total_count $total_area]]
      set any 1
    } elseif {[info exists count($key)]} {
      append line [format " %17s" [format "%d / %.1f" $count($key) $area($key)]]
      set any 1
    } else {
      append line [format " %17s" -]
    }
  }
  if {$any} {
    report_line $line
  }
}
report_line
set counted 0
foreach inst [$block getInsts] {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    incr counted
  }
}
report_line [format "hold buffers %d, %.1f um2, %.1f%% of %d instances without fill and taps" \
  $total_count $total_area [expr {100.0 * $total_count / $counted}] $counted]

# ============================================================================
# Workload power
# ============================================================================

# POWER_REPORT names the report.json of a sign-off run on this database.
# Its power/instances.tsv gives each instance's power on the workload, and
# power_mw the block's, SRAM figures included.
if {[info exists ::env(POWER_REPORT)]} {
  package require json
  set report_file $::env(POWER_REPORT)
  set table_file  [file dirname $report_file]/power/instances.tsv
  foreach file [list $report_file $table_file] {
    if {![file isfile $file]} {
      report_miss "no power figures: [report_path $file] does not exist"
      report_end
    }
  }
  set stream [open $report_file]
  set figures [dict get [json::json2dict [read $stream]] figures]
  close $stream
  if {![dict exists $figures power_mw]} {
    report_miss "[report_path $report_file] has no power_mw figure"
    report_end
  }
  set block_mw [dict get $figures power_mw]

  set stream [open $table_file]
  if {[gets $stream] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    report_miss "[report_path $table_file]: header not understood"
    report_end
  }
  set instance_power {}
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      report_miss "[report_path $table_file]: line not understood: $line"
      report_end
    }
    dict set instance_power [lindex $fields 0] [lindex $fields 5]
  }
  close $stream

  array set power {}
  set hold_mw 0.0
  foreach inst [$block getInsts] {
    if {[stage_of [$inst getName]] eq ""} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $instance_power $name]} {
      report_miss "hold buffer $name has no power in [report_path $table_file]"
      continue
    }
    set classes [classes_behind $inst]
    set class [expr {[llength $classes] == 1 ? [lindex $classes 0] : "mixed"}]
    set milliwatts [expr {1e3 * [dict get $instance_power $name]}]
    if {![info exists power($class)]} {
      set power($class) 0.0
    }
    set power($class) [expr {$power($class) + $milliwatts}]
    set hold_mw [expr {$hold_mw + $milliwatts}]
  }
  report_line
  report_line "Workload power of the hold buffers by class, from [report_path $report_file]."
  report_line
  report_line [format "%-14s %10s %8s" class mW share]
  foreach class [concat $class_order] {
    if {[info exists power($class)]} {
      report_line [format "%-14s %10.3f %7.2f%%" $class $power($class) [expr {100 * $power($class) / $block_mw}]]
    }
  }
  report_line [format "%-14s %10.3f %7.2f%%" all $hold_mw [expr {100 * $hold_mw / $block_mw}]]
  report_line [format "block          %10.3f" $block_mw]
}
report_end
