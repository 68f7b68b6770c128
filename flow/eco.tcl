# ----------------------------------------------------------------------------
# eco.tcl : timing ECO on the routed block
# ----------------------------------------------------------------------------

# ECO_LIST=shift (or func) only writes that mode's violating endpoints,
# which is how the shift lists are made. The repair session times func.
set input    6_final.odb
set mode     [expr {[info exists ::env(ECO_LIST)] ? $::env(ECO_LIST) : "func"}]
set sdc_file $::env([dict get {func SDC_FUNC shift SDC_SHIFT} $mode])
source flow/open.tcl

set block   [ord::get_db_block]
set eco_dir $build_dir/eco
file mkdir $eco_dir

# ECO_DRY_RUN=1 is for testing the timing and repair steps on a placed
# database that has no clock tree and no routing. It times with ideal
# clocks and placement parasitics, and it stops after legalization
# without writing anything. Never use it on the routed block.
set dry_run [expr {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN)}]
if {$dry_run} {
  utl::warn FLW 80 "ECO DRY RUN: ideal clocks, placement parasitics, no routing, no output"
}

# ============================================================================
# Parasitics and constraints
# ============================================================================

if {$dry_run} {
  estimate_parasitics -placement
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/6_final.spef
  }

  # Port budgets count from the mean register arrival of the tree, so the
  # SDC is read again once the clocks are propagated.
  set ::clock_tree_built 1
  source $sdc_file
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Database before the edits
# ============================================================================

# Pins of every signal net, to find the nets whose wires must go
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# The repair session takes the filler out before it looks at the cells,
# so that the cell count below compares like with like. The incremental
# global route starts ahead of the first edit, which is the clock-gate
# step below, so that it sees every changed net.
set repair_session [expr {![info exists ::env(ECO_LIST)]}]
if {$repair_session} {
  if {!$dry_run} {
    remove_fillers
  }
  set cells_before {}
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set pins_before [net_pins $block]
  if {!$dry_run} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    global_route -start_incremental
  }
}

# ============================================================================
# Clock-pin slew behind the clock gates
# ============================================================================

# The specification holds every register clock pin to 60 ps of slew at
# TT. The gates were sized at the tree stage by register count and wire
# span, a rule fitted on ICGx1 to ICGx3 whose ICGx4 and ICGx5 steps were
# scaled by drive alone; on the routed block of record l it left 17 loads
# 39 um around an ICGx4 at 83.9 ps at SS (70.1 ps at TT), and several
# payload buffer gates with two to five registers over 35 um at 82.5 ps
# (design review, finding D29). The routed slew at SS was 1.20 to 1.48
# times that at TT, so a clock pin at 64 ps at SS keeps about 7 ps of the
# TT limit in hand. The reroute that follows this stage took gate loads up
# by as much as 2.7 ps (record m), so each gate with a load over 60 ps at
# SS goes up one size at a time, timed on the extracted wire, until its
# loads are inside. The DC sizes carry 5.9 fF of clock pin load against
# 2.2 fF, so they come last.
# Both sessions make this step, so that the shift lists are taken on the
# same gates as the repair.
set clock_pin_slew_max 60.0
set gate_ladder {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC}

# Worst slew over the loads of a gate's output net, in ps (the library
# time unit of the platform), the maximum over the loaded corners
proc gate_load_slew {inst} {
  set worst 0.0
  set net [[$inst findITerm GCLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

set gates_over {}
foreach inst [$block getInsts] {
  if {[regexp {^ICGx\w+_ASAP7_75t_SL$} [[$inst getMaster] getName]] &&
      [[$inst findITerm GCLK] getNet] ne "NULL" &&
      [gate_load_slew $inst] > $clock_pin_slew_max} {
    lappend gates_over $inst
  }
}
set gate_steps {}
set gates_left {}
foreach inst $gates_over {
  set name [$inst getName]
  set before [gate_load_slew $inst]
  regexp {^(ICGx\w+)_ASAP7_75t_SL$} [[$inst getMaster] getName] -> size
  set step [lsearch $gate_ladder $size]
  if {$step < 0} {
    utl::error FLW 90 "clock gate $name is an $size, which is not on the gate ladder"
  }
  while {[gate_load_slew $inst] > $clock_pin_slew_max && $step + 1 < [llength $gate_ladder]} {
    incr step
    set master [lindex $gate_ladder $step]_ASAP7_75t_SL
    replace_cell [sta::find_instance $name] [lindex [get_lib_cells */$master] 0]
  }
  set after [gate_load_slew $inst]
  puts [format "clock gate %s: %s to %s, load slew %.1f to %.1f ps at SS" \
          $name $size [lindex $gate_ladder $step] $before $after]
  dict incr gate_steps "$size to [lindex $gate_ladder $step]"
  if {$after > $clock_pin_slew_max} {
    lappend gates_left $name
  }
}
puts "clock gates over $clock_pin_slew_max ps at SS: [llength $gates_over], sized up: [expr {[dict size $gate_steps] ? $gate_steps : 0}]"

# ============================================================================
# Violating endpoints
# ============================================================================

# Setup at SS, hold at FF, as {pin slack_ps} sorted by pin
proc violators {delay corner} {
  set found {}
  foreach end [find_timing_paths -path_delay $delay -scenes $corner \
                 -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    lappend found [list [get_full_name [$end pin]] [format %.1f [expr {[$end slack] * 1e12}]]]
  }
  return [lsort -index 0 $found]
}

set lists [dict create setup [violators max slow] hold [violators min fast]]
dict for {check endpoints} $lists {
  set file [open $eco_dir/$mode.$check w]
  foreach endpoint $endpoints {
    puts $file $endpoint
  }
  close $file
  puts "$mode $check: [llength $endpoints] violating endpoints"
}

if {[info exists ::env(ECO_LIST)]} {
  exit
}
# The shift lists come from an earlier ECO_LIST session on the same database.
proc read_list {file} {
  if {![file exists $file]} {
    utl::error FLW 82 "$file not found: run the shift listing first"
  }
  set stream [open $file]
  set endpoints [split [string trim [read $stream]] \n]
  close $stream
  return $endpoints
}
dict set lists shift_setup [read_list $eco_dir/shift.setup]
dict set lists shift_hold  [read_list $eco_dir/shift.hold]

# ============================================================================
# Repair on the listed endpoints
# ============================================================================

# Names hold brackets, so pins are found by exact name, never by pattern.
proc endpoint_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    utl::error FLW 86 "endpoint $name not found"
  }
  return $pin
}

# repair_timing takes the same failing endpoints as the func lists, with
# the hold margin on top. The per-endpoint form (rsz::repair_hold_pin)
# took 0.7 s an endpoint on the placed database, too slow for thousands.
set hold_margin 5e-12

# Slew and capacitance first, as in the repair stage, with the test ports
# released so that nets under case analysis are repaired too. Pins within
# 5% of the slew limit are repaired as well, since the reroute took one
# hold buffer input 3.3 ps over the limit at SS (record m).
unset_case_analysis [get_ports {test_mode scan_en scan_in*}]
repair_design -slew_margin 5
set_case_analysis 0 [get_ports {test_mode scan_en scan_in*}]

# Setup is repaired to 30 ps above zero. The changed nets are timed
# without wires here, and the reroute of every signal wire took 14 to
# 15 ps of setup in records m and n (design review, D28). The target of
# finding E2 is +10 ps at SS in the sign-off run, and the block of record
# r reaches the ECO at +19.9 ps, so a margin of 20 ps would leave its
# worst paths to the reroute alone.
set setup_margin 30e-12
repair_timing -setup -setup_margin [expr {$setup_margin * 1e12}] -repair_tns 100 -skip_last_gasp

# Hold is repaired after setup in every case, since the setup moves can
# take endpoints short of it
repair_timing -hold -hold_margin [expr {$hold_margin * 1e12}] -max_buffer_percent 10

# Leftovers
proc endpoint_slack {name delay corner} {
  set ends [find_timing_paths -path_delay $delay -scenes $corner -to [endpoint_pin $name]]
  if {![llength $ends]} {
    return inf
  }
  return [[lindex $ends 0] slack]
}
proc hold_slack {name} {
  return [endpoint_slack $name min fast]
}
proc setup_slack {name} {
  return [endpoint_slack $name max slow]
}

# A delay cell goes in front of each endpoint still short of hold, up to
# four in a row. The HB cells are on the flow's dont-use list, so they are
# named here and nowhere else. HB4xp67 in RVT takes 34 ps at FF into a
# light load, and 30 ps is counted for it.
set delay_cell [lindex [get_lib_cells */HB4xp67_ASAP7_75t_R] 0]
set delay_ps   30
set inserted   0

proc insert_delay {name} {
  global delay_cell inserted
  set pin  [endpoint_pin $name]
  set inst [sta::sta_to_db_inst [$pin instance]]
  lassign [$inst getLocation] x y
  set dbu [[ord::get_db_block] getDefUnits]
  incr inserted
  insert_buffer -buffer_cell $delay_cell -load_pins $pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_hold_$inserted -net_name eco_hold_net_$inserted
}

# A scan output carries no func path (false path in the func constraints)
# and 5 ns of shift setup room, so its delay cells go on the port's net
# without a setup check. The port's own output buffer drives that net
# alone, and the cell stands beside it.
# The port's net is found through its terminal, since get_nets takes no
# port as its object.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 89 "port $name not found"
  }
  return [$bterm getNet]
}
proc port_net_loads {name} {
  set loads 0
  foreach iterm [[port_net $name] getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}
proc insert_port_delay {name} {
  global delay_cell inserted
  set db_net [port_net $name]
  set inst   {}
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
    }
  }
  lassign [$inst getLocation] x y
  set dbu [[ord::get_db_block] getDefUnits]
  incr inserted
  insert_buffer -buffer_cell $delay_cell -net [sta::find_net [$db_net getName]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_hold_$inserted -net_name eco_hold_net_$inserted
}

# Other ports have no name with a slash and get no delay cell here.
set leftover {}
foreach name $gates_left {
  lappend leftover "clock-pin slew behind $name"
}
foreach endpoint [dict get $lists hold] {
  set pin_name [lindex $endpoint 0]
  if {[string first / $pin_name] < 0} {
    if {[hold_slack $pin_name] < 0} {
      lappend leftover "func hold $pin_name (port)"
    }
    continue
  }
  for {set step 0} {$step < 4 && [hold_slack $pin_name] < $hold_margin} {incr step} {
    insert_delay $pin_name
  }
  if {[hold_slack $pin_name] < 0} {
    lappend leftover "func hold $pin_name"
  }
}

# The shift paths are not timed in this session, so the number of delay
# cells follows from the listed slack, and they go in only where func
# setup leaves room for them. Shift setup is not repaired here.
foreach endpoint [dict get $lists shift_hold] {
  lassign $endpoint pin_name slack
  if {[string match scan_out* $pin_name]} {
    if {[port_net_loads $pin_name]} {
      lappend leftover "shift hold $pin_name (port net with other loads)"
      continue
    }
    set count [expr {min(4, int(ceil((1e12 * $hold_margin - $slack) / $delay_ps)))}]
    for {set step 0} {$step < $count} {incr step} {
      insert_port_delay $pin_name
    }
    continue
  }
  if {[string first / $pin_name] < 0} {
    lappend leftover "shift hold $pin_name (port)"
    continue
  }
  set count [expr {min(4, int(ceil((1e12 * $hold_margin - $slack) / $delay_ps)))}]
  if {[setup_slack $pin_name] < 1e-12 * $count * $delay_ps} {
    lappend leftover "shift hold $pin_name (no func setup slack)"
    continue
  }
  for {set step 0} {$step < $count} {incr step} {
    insert_delay $pin_name
  }
}
foreach endpoint [dict get $lists shift_setup] {
  lappend leftover "shift setup [lindex $endpoint 0]"
}

# ============================================================================
# Legal placement
# ============================================================================

# Unchanged cells are locked so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set added   0
set resized 0
set moved   {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
    lappend moved $inst
    continue
  }
  lassign [dict get $cells_before $name] master x y orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[list $master $x $y $orient] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved $inst
  }
}
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
puts "ECO cells: $added added, $resized resized, $removed removed, [llength $moved] moved or new"

# Nets whose pins changed, moved or were swapped lose their wires.
set touched {}
set pins_after [net_pins $block]
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
puts "ECO nets: [dict size $touched] to reroute"

if {$dry_run} {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  foreach item $leftover {
    puts "leftover: $item"
  }
  utl::warn FLW 83 "ECO DRY RUN ends before routing, nothing written"
  exit
}

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach name [dict keys $touched] {
  destroy_wire [$block findNet $name]
}

# ============================================================================
# Guides for the changed nets
# ============================================================================

# The incremental global route gives the changed nets their guides, which
# the database keeps. The detailed router runs in a session of its own
# (flow/eco_route.tcl): in record i it ran here, beside the timing graph
# and two corners of parasitics, and held 46.7 GB at 30% of its first
# pass against 30.8 GB at the same point of the full route.
global_route -end_incremental

set file [open $eco_dir/touched_nets w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file

write_db $build_dir/6_eco_placed.odb

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "delay cells inserted: $inserted"
foreach item $leftover {
  puts "leftover: $item"
}
