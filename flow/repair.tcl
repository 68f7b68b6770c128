# ----------------------------------------------------------------------------
# repair.tcl : design rules, setup and hold after the clock trees
# ----------------------------------------------------------------------------

# The stage runs once per mode: func repairs rules, setup and hold, and
# shift then repairs hold alone, on paths between trees and on scan hops.
set mode   $::env(REPAIR_MODE)
set input  [dict get {func 6_scan.odb shift 6_repair.odb} $mode]
set output [dict get {func 6_repair.odb shift 6_shift.odb} $mode]
set sdc_file $::env([dict get {func SDC_FUNC shift SDC_SHIFT} $mode])
set ::clock_tree_built 1
source flow/open.tcl

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

set_wire_rc -clock -layer M5
estimate_parasitics -placement

report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

# ============================================================================
# Functional mode
# ============================================================================

# Slew, capacitance and fanout first. repair_design leaves nets under case
# analysis alone, so the test ports are released while it runs.
if {$mode eq "func"} {
  unset_case_analysis [get_ports {test_mode scan_en scan_in*}]
  repair_design
  set_case_analysis 0 [get_ports {test_mode scan_en scan_in*}]
  detailed_placement
  estimate_parasitics -placement

  # Gate cloning is left out, because it would split the enable trees of
  # the clock gate clones that the tree stage built.
  repair_timing -setup -repair_tns 100 -max_passes 10 -skip_gate_cloning -verbose
}

# ============================================================================
# Hold margins by endpoint class
# ============================================================================

# The margin covers the hold slack that the placement estimates promise and
# the extracted wires take away. make hold-margin measured it on the routed
# block of runs 2026-12-26-l at FF, at the 99.9th percentile: 7.9 ps at
# scan inputs, 14.3 ps at register data and 27.3 ps at SRAM pins (SS was
# within 9.5 ps in every class). A scan hop runs between registers of one
# clock leaf, so its wire and clock estimates err least. The SRAM pins
# keep 15 ps here: at 28 ps the first trial of runs 2026-12-27-p put 2,776
# buffers at SRAM pins, against about 1,600 in the whole release 1.0
# block, and left SRAM write data 13.5 ps short of setup at SS. Their
# tail is left to the global route stage's hold repair, which times them
# on routed-wire estimates, and to the ECO stage, as in release 1.0, where
# no SRAM pin was short of hold with extracted wires.
set hold_margins {scan 9.0 register 15.0 sram 15.0}

proc hold_class {pin} {
  if {[string match */u_macro/* $pin]} {
    return sram
  }
  if {[string match */SI $pin]} {
    return scan
  }
  return register
}

# ============================================================================
# Framer request registers
# ============================================================================

# The request registers sit on the early framer-port branch, about 200 ps
# ahead of the payload buffer registers that they feed, so every path from
# them is short of hold by about that much. Their delay goes in once, on
# each request net ahead of its fan-out, as much as the hold need at FF
# asks and the setup room of the register's paths at SS allows. An
# endpoint still short after that is treated with the others below.
set hold_buffer  [lindex [get_lib_cells BUFx2_ASAP7_75t_R] 0]
# A BUFx2 hold buffer in a chain took 14.6 ps at FF (11.3 at least) and
# 31.7 ps at SS on average in the repaired database of record
# 2026-12-24-f. The need is counted at 12 ps a buffer, the setup cost at 30.
set buffer_delay {fast 12.0 slow 30.0}

if {$mode eq "func"} {
  set request_registers [get_cells u_framer_port/rq_*]
  if {[llength $request_registers] != 4} {
    utl::error FLW 110 "found [llength $request_registers] framer request registers, not 4"
  }
  set dbu [$block getDefUnits]
  set request_buffers 0
  foreach register $request_registers {
    set name  [get_full_name $register]
    set inst  [sta::sta_to_db_inst $register]
    set hold  [get_property [lindex [find_timing_paths -from $register -path_delay min -corner fast] 0] slack]
    set setup [get_property [lindex [find_timing_paths -from $register -path_delay max -corner slow] 0] slack]
    set need  [expr {int(ceil(([dict get $hold_margins register] - $hold) / [dict get $buffer_delay fast]))}]
    set room  [expr {int(floor(($setup - 20.0) / (1.05 * [dict get $buffer_delay slow])))}]
    set count [expr {max(0, min(16, $need, $room))}]

    # The QN-only scan flop drives one inverter, whose net fans out.
    set request_net [get_nets -of_objects [get_pins -of_objects $register -filter "direction==output"]]
    set load_pins [get_pins -of_objects $request_net -filter "direction==input"]
    if {[llength $load_pins] == 1 && [string match INV* [get_property [get_cells -of_objects $load_pins] ref_name]]} {
      set request_net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $load_pins] -filter "direction==output"]]
      set load_pins [get_pins -of_objects $request_net -filter "direction==input"]
    }
    lassign [$inst getLocation] x y
    for {set step 0} {$step < $count} {incr step} {
      incr request_buffers
      insert_buffer -buffer_cell $hold_buffer -load_pins $load_pins \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name hold_request_$request_buffers -net_name hold_request_net_$request_buffers
    }
    puts [format "%s: hold %.1f ps at FF, setup %.1f ps at SS, %d buffers on %s" \
      $name $hold $setup $count [get_full_name $request_net]]
  }
  detailed_placement
  estimate_parasitics -placement
}

# ============================================================================
# Hold, at both corners
# ============================================================================

# repair_timing -hold retimes the block after each buffer and took over an
# hour for about 12,000 endpoints. Every endpoint short of the margin
# therefore first gets BUFx2 cells at its pin, as many as its need at either
# corner asks and its setup slack at SS
# allows, all planned from one timing pass. In shift mode only scan inputs
# are treated so, because the func setup slack of a D pin is not loaded
# there. Output ports and what remains are left to repair_timing. The
# margin leaves room for the difference between placement estimates and
# extracted wires, by endpoint class.

set largest_margin [tcl::mathfunc::max {*}[dict values $hold_margins]]
set hold_need [dict create]
foreach corner {fast slow} {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 200000 \
                  -endpoint_path_count 1 -slack_max $largest_margin] {
    set pin  [get_full_name [get_property $path endpoint]]
    if {[string first / $pin] < 0 || ($mode eq "shift" && ![string match */SI $pin])} {
      continue
    }
    set margin [dict get $hold_margins [hold_class $pin]]
    set need [expr {int(ceil(($margin - [get_property $path slack]) / [dict get $buffer_delay $corner]))}]
    if {$need <= 0} {
      continue
    }
    if {![dict exists $hold_need $pin] || [dict get $hold_need $pin] < $need} {
      dict set hold_need $pin $need
    }
  }
}

set hold_plan {}
dict for {name need} $hold_need {
  set pin   [get_pins $name]
  set setup [get_property $pin slack_max]
  if {![string is double -strict $setup]} {
    set setup 1000.0
  }
  set room  [expr {int(floor(($setup - 20.0) / (1.05 * [dict get $buffer_delay slow])))}]
  set count [expr {min(8, $need, $room)}]
  if {$count > 0} {
    lappend hold_plan [list $pin $count {*}[[[sta::sta_to_db_pin $pin] getInst] getLocation]]
  }
}

set dbu [$block getDefUnits]
set hold_buffers 0
foreach item $hold_plan {
  lassign $item pin count x y
  for {set step 0} {$step < $count} {incr step} {
    incr hold_buffers
    insert_buffer -buffer_cell $hold_buffer -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name hold_${mode}_$hold_buffers -net_name hold_${mode}_net_$hold_buffers
  }
}
puts "hold buffers at endpoints in $mode mode: $hold_buffers at [llength $hold_plan] of [dict size $hold_need] endpoints"
set class_buffers {scan 0 register 0 sram 0}
foreach item $hold_plan {
  dict incr class_buffers [hold_class [get_full_name [lindex $item 0]]] [lindex $item 1]
}
puts "hold buffers by class in $mode mode: $class_buffers"

# Scan ports
# A chain that ends on a framer-port register, on the early branch, leaves
# its scan output short of hold in shift mode (scan_out[34] of runs
# 2026-12-26-k, -5.6 ps at FF with extracted wires; design review, finding
# D24), where this stage's estimates had it at 10 ps or more. Its hold is
# timed against the mean register arrival, 140 ps of core tree after the
# framer-port branch at FF, so the tree's wire estimates weigh on it more
# than on any register pair. The port's own net gets BUFx2 cells beside its
# driver, one at a time and timed again after each, until a margin of 40 ps
# holds at both corners, up to eight. A scan output has no func path and
# 5 ns of shift setup room, so the delay costs nothing there.
# A scan input is timed from the same mean arrival into the first register
# of its chain, and scan_in[26] held only 2.2 ps at FF in the sign-off run
# of runs 2026-12-26-n (finding E4). Its net gets the same treatment, with
# the cells beside its load, because scan_in is held at 0 in func mode and
# the shift setup room is as large.
proc port_hold_slack {port direction} {
  set slack 1e9
  foreach corner {fast slow} {
    set path [lindex [find_timing_paths -path_delay min -corner $corner -$direction $port] 0]
    if {$path eq ""} {
      utl::error FLW 112 "no shift-mode hold path $direction [get_full_name $port] at $corner"
    }
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}

# The cell beside a scan output's net goes at its driver and the one on a
# scan input's net at its load. Either net must hold that one cell alone.
proc port_net_cell {name} {
  set db_net [[$::block findBTerm $name] getNet]
  set cells {}
  foreach iterm [$db_net getITerms] {
    lappend cells [$iterm getInst]
  }
  if {[llength $cells] != 1} {
    utl::error FLW 113 "$name: its net [$db_net getName] has [llength $cells] cells, which a delay cell would slow or miss"
  }
  return [list $db_net [lindex $cells 0]]
}

set scan_port_margin 40.0
if {$mode eq "shift"} {
  set port_buffers 0
  foreach {pattern direction} {scan_out* to scan_in* from} {
    foreach port [get_ports $pattern] {
      set name  [get_full_name $port]
      set slack [port_hold_slack $port $direction]
      if {$slack >= $scan_port_margin} {
        continue
      }
      set steps [format %.1f $slack]
      for {set step 0} {$step < 8 && $slack < $scan_port_margin} {incr step} {
        lassign [port_net_cell $name] db_net cell
        lassign [$cell getLocation] x y
        incr port_buffers
        insert_buffer -buffer_cell $hold_buffer -net [sta::find_net [$db_net getName]] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name hold_port_$port_buffers -net_name hold_port_net_$port_buffers
        estimate_parasitics -placement
        set slack [port_hold_slack $port $direction]
        append steps [format " %.1f" $slack]
      }
      puts "$name: hold slack (ps) at each buffer: $steps"
    }
  }
  puts "hold buffers at scan ports: $port_buffers"
}
detailed_placement
estimate_parasitics -placement

# In shift mode every output is timed for hold against the mean register
# arrival of scan_clk, about 215 ps after the early framer-port branch
# launches at SS. The delay that this would need at the framer outputs
# takes them past their functional budget of 306 ps from the core_clk pin,
# so their shift-mode hold is left unrepaired here and stands as an open
# item of the sign-off run.
if {$mode eq "shift"} {
  set_false_path -hold -to [get_ports {fr_ready fr_rsp_*}]
}
# The last repair takes the scan inputs' margin, the smallest, so that it
# pads no scan hop past its class. Endpoints of the larger classes that
# the planned buffers left short are within the global route stage's and
# the ECO stage's hold repair.
repair_timing -hold -hold_margin [dict get $hold_margins scan]
set cells_repair [llength [$block getInsts]]

detailed_placement
optimize_mirroring
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_design_area
puts [format "cells added by repair in %s mode: %d" $mode [expr {$cells_repair - $cells_before}]]
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 1 -format end
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end
}
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

global_connect
write_db $build_dir/$output
