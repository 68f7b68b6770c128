# ----------------------------------------------------------------------------
# rc_correlation.tcl : wire parasitics of every signal net, one side
# ----------------------------------------------------------------------------

source $::env(FLOW_VARS)
source $::env(PLATFORM_TCL)
source [file dirname [info script]]/../flow/libraries.tcl

set build_dir $::env(BUILD_DIR)
set side   [expr {[info exists ::env(RC_SIDE)]       ? $::env(RC_SIDE)       : ""}]
set corner [expr {[info exists ::env(TIMING_CORNER)] ? $::env(TIMING_CORNER) : "slow"}]
set constraints [expr {[info exists ::env(SDC)] ? $::env(SDC) : $::env(SDC_FUNC)}]

proc relative {path} {
  set here [pwd]/
  if {[string first $here $path] == 0} {
    return [string range $path [string length $here] end]
  }
  return $path
}

# A session holds one database, so each side is timed in a run of its own
# (RC_SIDE=estimate on GRT_ODB, RC_SIDE=extracted on ODB and SPEF), and
# scripts/rc_correlation.py compares the two tables.
if {$side ni {estimate extracted} || $corner ni {slow fast}} {
  utl::error FLW 330 "RC_SIDE '$side' or corner '$corner' unknown, not estimate or extracted and slow or fast"
}
if {![info exists ::env(RC_TABLE)]} {
  utl::error FLW 331 "RC_TABLE names no output table"
}
set table $::env(RC_TABLE)
file mkdir [file dirname $table]

if {$side eq "estimate"} {
  set database   [expr {[info exists ::env(GRT_ODB)] ? $::env(GRT_ODB) : "$build_dir/7_grt.odb"}]
  set parasitics [file rootname $table].spef
  set inputs     [list $database $constraints]
} else {
  set database   [expr {[info exists ::env(ODB)]  ? $::env(ODB)  : "$build_dir/6_final.odb"}]
  set parasitics [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build_dir/6_final.spef"}]
  set inputs     [list $database $parasitics $constraints]
}
foreach file $inputs {
  if {![file isfile $file]} {
    utl::error FLW 332 "[relative $file] does not exist"
  }
}

# ============================================================================
# Libraries, design and constraints
# ============================================================================

define_corners $corner
foreach lib [corner_libraries [expr {$corner eq "slow" ? "SLOW_LIB_FILES" : "FAST_LIB_FILES"}]] {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

utl::teeStringBegin
read_sdc $constraints
set sdc_messages [utl::teeStringEnd]
if {[regexp {\[WARNING STA-\d+\][^\n]* not found} $sdc_messages unmatched]} {
  utl::error FLW 333 "constraints name an object that does not exist: $unmatched"
}
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)

# ============================================================================
# Signal nets
# ============================================================================

# A net is measured when it has exactly one driver and at least one load.
# Power, ground and special nets are left out without a count.
set measured {}
set skipped  {}
set bare     {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "NULL"} {
    utl::error FLW 334 "net [$net getName] of the database is unknown to the timer"
  }
  set drivers [sta::net_driver_pins $sta_net]
  set loads   [sta::net_load_pins $sta_net]
  if {![llength $loads]} {
    dict incr skipped "no load"
    continue
  }
  if {[llength $drivers] != 1} {
    dict incr skipped "[llength $drivers] drivers"
    continue
  }
  if {$side eq "estimate" && ![llength [$net getGuides]]} {
    lappend bare [$net getName]
  } elseif {$side eq "extracted" && [$net getWire] eq "NULL"} {
    lappend bare [$net getName]
  }
  lappend measured [list $net $sta_net [lindex $drivers 0] $loads]
}
if {![llength $measured]} {
  utl::error FLW 335 "[relative $database] has no signal net with a driver and a load"
}
if {[llength $bare]} {
  set missing [expr {$side eq "estimate" ? "route guides" : "routed wire"}]
  utl::error FLW 336 "[llength $bare] of [llength $measured] signal nets of [relative $database] have no\
    $missing (first: [lrange $bare 0 4])"
}

# ============================================================================
# Parasitics
# ============================================================================

# The estimate is also written as SPEF, where its resistance is read,
# because rsz::sum_parasitic_network_resist returns 0 in this release.
# Estimated from the guides stored in the database, the nets get the same
# capacitance as in the global route session, but some short nets one or
# two vias more resistance.
if {$side eq "estimate"} {
  estimate_parasitics -global_routing -spef_file $parasitics
} else {
  read_spef $parasitics
}

# Every measured driver must be annotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  utl::error FLW 337 "parasitic annotation report not understood:\n$annotation"
}
set unannotated_pins {}
foreach line [split $annotation "\n"] {
  if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
    dict set unannotated_pins $name 1
  }
}
set unannotated_nets {}
foreach net $measured {
  if {[dict exists $unannotated_pins [get_full_name [lindex $net 2]]]} {
    lappend unannotated_nets [[lindex $net 0] getName]
  }
}
if {[llength $unannotated_nets]} {
  utl::error FLW 338 "[llength $unannotated_nets] measured nets have no parasitics\
    (first: [lrange $unannotated_nets 0 4])"
}

# ============================================================================
# Table
# ============================================================================

sta::find_delays

set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}

set routing_layers {}
set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] > 0} {
    dict set routing_layers [$layer getNumber] $layer
  }
}

set stream [open $table w]
puts $stream "# rc_correlation $side"
puts $stream "# database\t[relative $database]"
puts $stream "# parasitics\t[relative $parasitics]"
puts $stream "# constraints\t[relative $constraints]"
puts $stream "# corner\t$corner"

# Layer R and C of set_layer_rc, in ohm/um and fF/um
set first_level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set last_level  [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
dict for {number layer} $routing_layers {
  set level [$layer getRoutingLevel]
  if {$level >= $first_level && $level <= $last_level} {
    puts $stream [format "layer\t%s\t%.6g\t%.6g" [$layer getName] \
                    [expr {1e-6 * [est::layer_resistance $layer $corner]}] \
                    [expr {1e9 * [est::layer_capacitance $layer $corner]}]]
  }
}
dict for {reason count} $skipped {
  puts $stream "skip\t$reason\t$count"
}

foreach entry $measured {
  lassign $entry net sta_net driver loads
  set name [get_full_name $sta_net]
  set kind [expr {[dict exists $clock_nets [$net getName]] || [$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
  set pins [lsort [lmap pin [concat [list $driver] $loads] {get_full_name $pin}]]
  set wire_cap [expr {1e15 * [$sta_net wire_capacitance $corner max]}]

  # Routed length per layer, in um
  set lengths -
  if {$side eq "extracted"} {
    set lengths {}
    set layer_lengths [drt::route_layer_lengths [$net getWire]]
    dict for {number layer} $routing_layers {
      set length [lindex $layer_lengths $number]
      if {$length > 0} {
        lappend lengths [$layer getName]=[format %.3f [expr {double($length) / $dbu}]]
      }
    }
    set lengths [expr {[llength $lengths] ? [join $lengths ,] : "none"}]
  }
  puts $stream [format "net\t%s\t%s\t%d\t%.5g\t%s\t%s" $name $kind [llength $loads] $wire_cap $lengths [join $pins " "]]

  # Wire delay and slew at every load, the worse of rise and fall, in ps
  set timed 0
  foreach vertex [$driver vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ne "wire"} {
        continue
      }
      set delay 0.0
      foreach arc [$edge timing_arcs] {
        set delay [expr {max($delay, [$edge arc_delay $arc $corner max])}]
      }
      set load [$edge to]
      set slew 0.0
      foreach transition {rise fall} {
        set slew [expr {max($slew, [sta::time_ui_sta [$load slew_scenes_string $transition [list $corner] max false 6]])}]
      }
      if {!($slew > 0.0 && $slew < 1e-6)} {
        utl::error FLW 350 "net $name: no slew at [get_full_name [$load pin]]"
      }
      puts $stream [format "load\t%s\t%s\t%.5g\t%.5g" $name [get_full_name [$load pin]] [expr {1e12 * $delay}] [expr {1e12 * $slew}]]
      incr timed
    }
    $edges finish
  }
  if {$timed != [llength $loads]} {
    utl::error FLW 339 "net $name: $timed of its [llength $loads] loads have a wire arc from the driver"
  }
}
close $stream
puts "$side side of [llength $measured] nets written to [relative $table]"
