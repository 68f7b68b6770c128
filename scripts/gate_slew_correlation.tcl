# ----------------------------------------------------------------------------
# gate_slew_correlation.tcl : clock gate load slew, estimated and extracted
# ----------------------------------------------------------------------------

source $::env(FLOW_VARS)
source $::env(PLATFORM_TCL)
source [file dirname [info script]]/../flow/libraries.tcl

set build_dir $::env(BUILD_DIR)
set database    [expr {[info exists ::env(ODB)]  ? $::env(ODB)  : "$build_dir/6_final.odb"}]
set parasitics  [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build_dir/6_final.spef"}]
set constraints [expr {[info exists ::env(SDC)]  ? $::env(SDC)  : $::env(SDC_FUNC)}]

proc relative {path} {
  set here [pwd]/
  if {[string first $here $path] == 0} {
    return [string range $path [string length $here] end]
  }
  return $path
}

if {![info exists ::env(REPORT)]} {
  utl::error FLW 340 "REPORT names no report file"
}
set report     $::env(REPORT)
set gate_table [file rootname $report]_gates.txt
foreach file [list $database $parasitics $constraints] {
  if {![file isfile $file]} {
    utl::error FLW 341 "[relative $file] does not exist"
  }
}

# ============================================================================
# Libraries, design and constraints
# ============================================================================

define_corners slow fast
foreach lib [corner_libraries SLOW_LIB_FILES] {
  read_liberty -corner slow $lib
}
foreach lib [corner_libraries FAST_LIB_FILES] {
  read_liberty -corner fast $lib
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

utl::teeStringBegin
read_sdc $constraints
set sdc_messages [utl::teeStringEnd]
if {[regexp {\[WARNING STA-\d+\][^\n]* not found} $sdc_messages unmatched]} {
  utl::error FLW 342 "constraints name an object that does not exist: $unmatched"
}
set_propagated_clock [all_clocks]

# ============================================================================
# Clock gates
# ============================================================================

set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getRoutingLevel] > 0} {
    lappend routing_layers [$layer getNumber]
  }
}

# Span is the half-perimeter around the gate and its loads, taken at the
# cell origins as the tree stage takes it, and units are the tree stage's
# sizing measure (loads + span / 3).
set gates   {}
set skipped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICGx*_ASAP7_75t_SL $master]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    dict incr skipped "no GCLK net"
    continue
  }
  lassign [$inst getLocation] x_min y_min
  set x_max $x_min
  set y_max $y_min
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL"} {
      utl::error FLW 343 "load [[$iterm getInst] getName] of [$inst getName] is unknown to the timer"
    }
    lappend pins $pin
  }
  if {![llength $pins]} {
    dict incr skipped "no load"
    continue
  }
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 344 "GCLK net [$net getName] of [$inst getName] has no routed wire"
  }
  set wire 0
  set layer_lengths [drt::route_layer_lengths [$net getWire]]
  foreach number $routing_layers {
    incr wire [lindex $layer_lengths $number]
  }
  set span [expr {double($x_max - $x_min + $y_max - $y_min) / $dbu}]
  dict set gates [$inst getName] [dict create \
    master [regsub {_ASAP7_75t_SL$} $master {}] net [sta::find_net [$net getName]] \
    driver [sta::find_pin [$inst getName]/GCLK] pins $pins span $span \
    wire [expr {double($wire) / $dbu}] units [expr {[llength $pins] + $span / 3.0}]]
}
if {![dict size $gates]} {
  utl::error FLW 345 "[relative $database] has no clock gate ICGx*_ASAP7_75t_SL with a load"
}

# ============================================================================
# Slew at the loads
# ============================================================================

# Worst slew over the loads of each gate at each corner, rise or fall, in
# ps, and the wire capacitance of its GCLK net at SS, in fF
proc measure {source} {
  sta::find_delays
  foreach name [dict keys $::gates] {
    set gate [dict get $::gates $name]
    foreach corner {slow fast} {
      set worst 0.0
      foreach pin [dict get $gate pins] {
        foreach transition {rise fall} {
          set text [[lindex [$pin vertices] 0] slew_scenes_string $transition [list $corner] max false 6]
          set worst [expr {max($worst, 1e12 * [sta::time_ui_sta $text])}]
        }
      }
      if {!($worst > 0.0 && $worst < 1e6)} {
        utl::error FLW 346 "gate $name has no slew at its loads at $corner with $source parasitics"
      }
      dict set ::gates $name $source $corner $worst
    }
    dict set ::gates $name $source cap [expr {1e15 * [[dict get $gate net] wire_capacitance slow max]}]
  }
}

# The tree stage's estimate
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
measure estimate

# The same parasitics serve both corners, since the rules hold one
# process corner.
foreach corner {slow fast} {
  read_spef -corner $corner $parasitics
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  utl::error FLW 347 "parasitic annotation report not understood:\n$annotation"
}
set unannotated {}
foreach line [split $annotation "\n"] {
  if {[regexp {^\s+(\S+)\s*$} $line -> pin_name]} {
    dict set unannotated $pin_name 1
  }
}
dict for {name gate} $gates {
  if {[dict exists $unannotated [get_full_name [dict get $gate driver]]]} {
    utl::error FLW 348 "GCLK net of $name has no parasitics in [relative $parasitics]"
  }
}
measure extracted

# ============================================================================
# Gate table
# ============================================================================

proc ratio {gate corner} {
  return [expr {[dict get $gate extracted $corner] / [dict get $gate estimate $corner]}]
}

set order [lsort -real -decreasing -index 1 [lmap name [dict keys $gates] {
  list $name [dict get $gates $name extracted slow]
}]]

file mkdir [file dirname $report]
set stream [open $gate_table w]
puts $stream "# clock gates of [relative $database], slew in ps at the worst load, estimate (est) and [relative $parasitics] (ext)"
puts $stream [format "%-12s %5s %7s %7s %6s %8s %8s %7s %7s %7s %7s  %s" \
                master loads span_um wire_um units C_est_fF C_ext_fF SS_est SS_ext FF_est FF_ext gate]
foreach entry $order {
  set name [lindex $entry 0]
  set gate [dict get $gates $name]
  puts $stream [format "%-12s %5d %7.1f %7.1f %6.1f %8.2f %8.2f %7.1f %7.1f %7.1f %7.1f  %s" \
                  [dict get $gate master] [llength [dict get $gate pins]] [dict get $gate span] \
                  [dict get $gate wire] [dict get $gate units] \
                  [dict get $gate estimate cap] [dict get $gate extracted cap] \
                  [dict get $gate estimate slow] [dict get $gate extracted slow] \
                  [dict get $gate estimate fast] [dict get $gate extracted fast] $name]
}
close $stream

# ============================================================================
# Summary
# ============================================================================

set lines {}
proc line {{text ""}} {
  puts $text
  lappend ::lines $text
}

proc quantile {values fraction} {
  set ordered [lsort -real $values]
  set index [expr {min([llength $ordered] - 1, max(0, int(ceil($fraction * [llength $ordered])) - 1))}]
  return [lindex $ordered $index]
}

# Ratio of extracted to estimated slew, then the extracted slew, of a
# group of gates at one corner
proc group_line {label names} {
  set text [format "%-12s %5d" $label [llength $names]]
  foreach corner {slow fast} {
    set ratios [lmap name $names {ratio [dict get $::gates $name] $corner}]
    set slews  [lmap name $names {dict get $::gates $name extracted $corner}]
    append text [format "   %6.3f %6.3f %6.3f %6.1f %6.1f" \
                   [expr {[tcl::mathop::+ {*}$ratios] / [llength $ratios]}] [quantile $ratios 0.9] \
                   [tcl::mathfunc::max {*}$ratios] \
                   [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}] [tcl::mathfunc::max {*}$slews]]
  }
  line $text
}

proc group_header {title} {
  line
  line [format "%-12s %5s   %-34s   %-34s" "" "" "SS: ext/est         ext slew ps" "FF: ext/est         ext slew ps"]
  line [format "%-12s %5s   %6s %6s %6s %6s %6s   %6s %6s %6s %6s %6s" $title gates \
          mean p90 max mean max mean p90 max mean max]
}

line "database     [relative $database]"
line "parasitics   [relative $parasitics]"
line "constraints  [relative $constraints]"
line "gate table   [relative $gate_table]"
line "estimate     set_wire_rc -clock -layer M5, estimate_parasitics -placement"
line
line "clock gates measured: [dict size $gates]"
dict for {reason count} $skipped {
  line "clock gates left out: $count with $reason"
}

# The ECO stage holds every gate load to 60 ps at SS.
set slew_bound 60.0
foreach source {estimate extracted} {
  set over [llength [lmap name [dict keys $gates] {
    expr {[dict get $gates $name $source slow] > $slew_bound ? $name : [continue]}
  }]]
  line "gates with a load over $slew_bound ps at SS, $source: $over"
}

# By gate size, in ladder order
group_header master
set ladder {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC}
set masters [lsort -unique [lmap name [dict keys $gates] {dict get $gates $name master}]]
foreach master [concat [lmap size $ladder {expr {$size in $masters ? $size : [continue]}}] \
                  [lmap size $masters {expr {$size in $ladder ? [continue] : $size}}]] {
  group_line $master [lmap name [dict keys $gates] {
    expr {[dict get $gates $name master] eq $master ? $name : [continue]}
  }]
}

# By load count, in the tree stage's clone steps. A bin below the largest
# filled one must not be empty.
group_header loads
set load_bins {{1 4 1-4} {5 10 5-10} {11 18 11-18} {19 24 19-24} {25 1000000 >24}}
set filled {}
foreach bin $load_bins {
  lassign $bin low high label
  dict set filled $label [lmap name [dict keys $gates] {
    set count [llength [dict get $gates $name pins]]
    expr {$count >= $low && $count <= $high ? $name : [continue]}
  }]
}
set last [lindex [lmap bin $load_bins {
  expr {[llength [dict get $filled [lindex $bin 2]]] ? [lindex $bin 2] : [continue]}
}] end]
set before_last 1
foreach bin $load_bins {
  set label [lindex $bin 2]
  set names [dict get $filled $label]
  if {[llength $names]} {
    group_line $label $names
  } elseif {$before_last} {
    utl::error FLW 349 "no clock gate has $label loads, though gates with more loads exist"
  } else {
    line [format "%-12s %5d" $label 0]
  }
  if {$label eq $last} {
    set before_last 0
  }
}

# Highest extracted slew
line
line "30 gates with the highest extracted load slew at SS, in ps"
line [format "%-12s %5s %7s %7s %6s %7s %7s %6s %7s %7s  %s" \
        master loads span_um wire_um units SS_est SS_ext ratio FF_est FF_ext gate]
foreach entry [lrange $order 0 29] {
  set name [lindex $entry 0]
  set gate [dict get $gates $name]
  line [format "%-12s %5d %7.1f %7.1f %6.1f %7.1f %7.1f %6.3f %7.1f %7.1f  %s" \
          [dict get $gate master] [llength [dict get $gate pins]] [dict get $gate span] \
          [dict get $gate wire] [dict get $gate units] \
          [dict get $gate estimate slow] [dict get $gate extracted slow] [ratio $gate slow] \
          [dict get $gate estimate fast] [dict get $gate extracted fast] $name]
}

set stream [open $report.new w]
puts $stream [join $lines "\n"]
close $stream
file rename -force $report.new $report
