# ----------------------------------------------------------------------------
# route_global.tcl : global route, repair on routed wires, antennas
# ----------------------------------------------------------------------------

set input 6_shift.odb
set ::clock_tree_built 1
source flow/open.tcl

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# ============================================================================
# Layers
# ============================================================================

# Signals on M2 to M7, the clock trees on M4 to M7. M8 and M9 carry only
# the power grid.
set_routing_layers -signal M2-M7 -clock M4-M7

# With 0.25 on every layer, global route used M2 and M3 at 43% and 44% and
# M5 to M7 at 20%, 27% and 6% (record h), and M2 then held 32,000 of the
# 52,693 violations after the detailed router's first pass, most of them
# end-of-line keep-outs, recheck and shorts beside the pins. The pin layers
# get more room kept free and the upper layers take the wires.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20

# ============================================================================
# Global route
# ============================================================================

pin_access

# global_route stops on overflow left after its congestion iterations. Its
# congestion table is read back, so the overflow is printed and a table
# that can't be read stops the stage too.
utl::teeStringBegin
global_route -congestion_iterations 60 -verbose \
  -congestion_report_file $build_dir/reports/congestion.rpt
set route_messages [utl::teeStringEnd]
write_db $build_dir/7_grt_routed.odb
if {![regexp -line {^Total\s.*\s(\d+)\s*$} $route_messages -> overflow]} {
  utl::error FLW 90 "no total overflow in the congestion table of global_route"
}
puts "global route overflow: $overflow"
if {$overflow > 0} {
  utl::error FLW 91 "global route left $overflow overflow"
}

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

# ============================================================================
# Setup estimate
# ============================================================================

# Setup and design rules are repaired on the measured layer capacitance of
# flow/route_rc.tcl, hold on the platform's.
source flow/route_rc.tcl
estimate_parasitics -global_routing
report_tns -digits 1
report_wns -digits 1

# ============================================================================
# Repair on routed wires
# ============================================================================

# Global route estimates slews short of extraction on long nets: the 90
# pins over the 320 ps limit at sign-off in record 2026-12-26-k, weak
# inverters driving 65 to 83 um to the hold buffers ahead of g_deskew[0]'s
# and g_deskew[2]'s SRAMs, read 220 to 281 ps here and 320 to 381 ps
# extracted, up to 1.55 times the estimate. This repair, ahead of the
# timing repair, asks 35% of the limit in hand (208 ps), so that the hold
# repair below sees the nets as they will stay.
unset_case_analysis [get_ports {test_mode scan_en scan_in*}]
repair_design -slew_margin 35
set_case_analysis 0 [get_ports {test_mode scan_en scan_in*}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair_design.rpt
write_db $build_dir/7_grt_design.odb

# Each repair move reroutes the touched nets, and one pass over 621
# endpoints took about 25 minutes at 8 threads. Repair is one pass here,
# with a progress line every iteration. A bound on the iterations would be
# tighter, but repair_timing stopped with an assertion in its journal
# (odb::dbDatabase::commitEco) when it reached one.
# The ECO stage can't yet route on this machine (design review, finding
# D14), so the last misses are taken here with margins on the global
# route's estimates: in record i, setup read -9.1 ps here and -24.5 ps at
# sign-off (SRAM write data at SS), so setup gets 15 ps.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 15 -repair_tns 100 -max_passes 1 -skip_gate_cloning -verbose
source $::env(SET_RC_TCL)
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 10 -max_passes 1 -verbose
source flow/route_rc.tcl
estimate_parasitics -global_routing

# Setup and hold moves above left slew violations (record h: 253 pins at
# this stage, up to 485.9 ps on u_payload_buf word bit 76 and on hold
# buffers ahead of g_deskew[2]'s SRAM, and 443 at sign-off), so design
# rules are repaired once more after them. Record i still had 128 pins
# over the 320 ps limit at sign-off (402.5 ps at worst), so this repair
# keeps 10% of the limit in hand.
unset_case_analysis [get_ports {test_mode scan_en scan_in*}]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports {test_mode scan_en scan_in*}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair_timing.rpt

# ============================================================================
# Clock gates on routed-wire estimates
# ============================================================================

# The tree stage sizes the gates on placement estimates, which the routed
# block of runs 2026-12-27-o exceeded by up to 2.15 times at a load, where
# a gate's few registers lay far apart. Global route's estimate of those
# nets' load slew came within 1.10 times extraction at the 99th
# percentile, so a gate whose worst load reads over 54 ps at SS here goes
# up the ladder one size at a time, which keeps its routed load within
# the 60 ps that the ECO stage holds it to.
source $::env(SET_RC_TCL)
estimate_parasitics -global_routing
set gate_ladder      {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC}
set gate_slew_target 54.0

proc gate_load_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICGx*_ASAP7_75t_SL [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
      lappend gates $inst
    }
  }
  return $gates
}

# A resized gate's nets are routed again before they are timed, and the
# step comes after the repairs, because repair_design after it stopped
# with EST-0104 (inconsistent parasitics state) on the resized gates'
# nets. Each round takes every gate over the target one size up, on the
# platform's layer values, which the measured ratio is of. A step that
# lowers the load slew by less than 1 ps is taken back and the gate left
# there: in runs 2026-12-27-p, gates whose load slew did not follow the
# gate size went up to ICGx8DC for nothing.
set gate_growth {}
set gates_over  {}
set gates_held  {}
set settled {}
for {set round 0} {$round < [llength $gate_ladder]} {incr round} {
  set sized {}
  foreach inst [clock_gates] {
    set slew [gate_load_slew $inst]
    if {$slew <= $gate_slew_target || [dict exists $settled [$inst getName]]} {
      continue
    }
    regexp {^(ICGx\w+)_ASAP7_75t_SL$} [[$inst getMaster] getName] -> size
    set step [lsearch $gate_ladder $size]
    if {$step + 1 < [llength $gate_ladder]} {
      lappend sized [list $inst $size [lindex $gate_ladder [expr {$step + 1}]] $slew]
    } else {
      dict set settled [$inst getName] 1
      lappend gates_over [$inst getName]
    }
  }
  if {![llength $sized]} {
    break
  }
  global_route -start_incremental
  foreach item $sized {
    lassign $item inst from to
    replace_cell [sta::find_instance [$inst getName]] [lindex [get_lib_cells */${to}_ASAP7_75t_SL] 0]
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing

  set undone {}
  foreach item $sized {
    lassign $item inst from to before
    if {[gate_load_slew $inst] > $before - 1.0} {
      lappend undone [list $inst $from]
      dict set settled [$inst getName] 1
      lappend gates_held [$inst getName]
    } else {
      dict incr gate_growth "$from to $to"
    }
  }
  if {[llength $undone]} {
    global_route -start_incremental
    foreach item $undone {
      lassign $item inst from
      replace_cell [sta::find_instance [$inst getName]] [lindex [get_lib_cells */${from}_ASAP7_75t_SL] 0]
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
}
puts "clock gates whose load slew a larger size did not lower: [llength $gates_held]"
puts "clock gate steps on routed-wire estimates: [expr {[dict size $gate_growth] ? $gate_growth : 0}]"
puts "clock gates over $gate_slew_target ps at SS at the top of the ladder: [llength $gates_over] $gates_over"

# ============================================================================
# Antennas
# ============================================================================

repair_antennas -ratio_margin 30 -iterations 5
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

source flow/route_rc.tcl
estimate_parasitics -global_routing
report_design_area
puts "cells added at global route: [expr {[llength [$block getInsts]] - $cells_before}]"

report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 1 -format end
}
report_tns -digits 1
report_wns -digits 1
source $::env(SET_RC_TCL)
estimate_parasitics -global_routing
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end
}
report_worst_slack -min -digits 1

# Clock gate loads, against the 60 ps that the ECO stage holds them to
set gate_slew_worst 0.0
set gates_over {}
foreach inst [clock_gates] {
  set worst [gate_load_slew $inst]
  set gate_slew_worst [expr {max($gate_slew_worst, $worst)}]
  if {$worst > 60.0} {
    lappend gates_over [$inst getName]
  }
}
puts [format "clock gate loads: worst slew %.1f ps, %d gates over 60 ps" $gate_slew_worst [llength $gates_over]]

global_connect
write_db $build_dir/7_grt.odb
