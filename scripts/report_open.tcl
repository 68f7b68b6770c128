# ----------------------------------------------------------------------------
# report_open.tcl : one corner and mode of the routed block
# ----------------------------------------------------------------------------

source $::env(FLOW_VARS)
source $::env(PLATFORM_TCL)
source [file dirname [info script]]/report_common.tcl

set build_dir $::env(BUILD_DIR)
set database   [expr {[info exists ::env(ODB)]  ? $::env(ODB)  : "$build_dir/6_final.odb"}]
set parasitics [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build_dir/6_final.spef"}]
set corner     [expr {[info exists ::env(TIMING_CORNER)] ? $::env(TIMING_CORNER) : "slow"}]
set mode       [expr {[info exists ::env(TIMING_MODE)]   ? $::env(TIMING_MODE)   : "func"}]

if {$corner ni {slow fast} || $mode ni {func shift}} {
  utl::error FLW 310 "corner $corner or mode $mode unknown, not slow or fast and func or shift"
}
set constraints $::env([expr {$mode eq "func" ? "SDC_FUNC" : "SDC_SHIFT"}])
if {[info exists ::env(SDC)]} {
  set constraints $::env(SDC)
}

report_line "database     [report_path $database]"
report_line "constraints  [report_path $constraints]"
report_line "corner       $corner"
report_line "mode         $mode"

# SPEF=placement asks for wires estimated from placement, as a dry run
# before routing. Anything else must name an extracted SPEF.
if {$parasitics eq "placement"} {
  report_line "parasitics   placement estimates, dry run"
} elseif {[file exists $parasitics]} {
  report_line "parasitics   [report_path $parasitics]"
} else {
  report_miss "no parasitics: $parasitics does not exist"
  report_end
}

# ============================================================================
# Libraries and design
# ============================================================================

source [file dirname [info script]]/../flow/libraries.tcl
define_corners $corner
foreach lib [corner_libraries [expr {$corner eq "slow" ? "SLOW_LIB_FILES" : "FAST_LIB_FILES"}]] {
  read_liberty $lib
}
read_db $database

# ============================================================================
# Constraints
# ============================================================================

# Port budgets count from the mean arrival of the built trees.
set ::clock_tree_built 1

utl::teeStringBegin
read_sdc $constraints
set sdc_messages [utl::teeStringEnd]
if {[regexp {\[WARNING STA-\d+\][^\n]* not found} $sdc_messages unmatched]} {
  utl::error FLW 311 "constraints name an object that does not exist: $unmatched"
}
set_propagated_clock [all_clocks]

# ============================================================================
# Parasitics
# ============================================================================

if {$parasitics eq "placement"} {
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  return
}

read_spef -corner $corner $parasitics

# Every driver with a load must be annotated. Drivers of nets without a
# load (unused QN pins) have nothing to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  utl::error FLW 312 "parasitic annotation report not understood:\n$annotation"
}
set loaded {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  set net [expr {$pin eq "NULL" ? "NULL" : [get_nets -quiet -of_objects $pin]}]
  if {$pin eq "NULL" || ($net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]])} {
    lappend loaded $name
  }
}
report_line "annotation   $unannotated drivers without parasitics, [llength $loaded] of them loaded, $partial partly annotated"
if {[llength $loaded] || $partial} {
  report_miss "[llength $loaded] loaded drivers and $partial partly annotated drivers without parasitics\
    (first: [lrange $loaded 0 4])"
}
