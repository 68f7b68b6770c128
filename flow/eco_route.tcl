# ----------------------------------------------------------------------------
# eco_route.tcl : detailed route of the timing ECO, filler and views
# ----------------------------------------------------------------------------

# The repair session (flow/eco.tcl) leaves the changed nets without wires
# and with new guides in 6_eco_placed.odb. This session loads no
# parasitics and times nothing, so the router has the memory to itself.
#
# Every signal wire is routed again from the guides. On record l's block
# the router, given only the 102 changed nets among the kept wires,
# stopped twice on pins without access point (DRT-1231) on untouched nets,
# and its third attempt ended with 587 violations that it no longer
# worked on from its fifth pass (design review, finding D14). From the
# guides alone the same router left none in every full route so far.
set input 6_eco_placed.odb
set ::clock_tree_built 1
source flow/open.tcl

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set unrouted 0
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  } else {
    destroy_wire $net
    incr destroyed
  }
}
puts "ECO route: $unrouted signal nets changed by the ECO, $destroyed more lose their wires"

# The router's violations after its last pass (flow/router_report.tcl)
source flow/router_report.tcl

# ============================================================================
# Detailed route
# ============================================================================

# The layers come from set_routing_layers above, because detailed_route
# refuses its own layer options (DRT-0509). Its Tcl error carries only the
# message number, so the router's output is kept to name the failing pin.
proc route {} {
  global build_dir
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc $build_dir/reports/eco_drc.rpt \
      -droute_end_iter 64 \
      -or_seed 1 \
      -verbose 1
  } message]
  set output [utl::teeStringEnd]
  if {$failed} {
    error "$message\n$output"
  }
}

# The router can stop on a pin without access point (DRT-1231) on a net
# that the ECO did not touch, where a new cell stands beside it. The nets
# of that cell then lose their wires too, and the route is run again, at
# most three times.
file mkdir $build_dir/reports
file delete -force $build_dir/reports/eco_drc.rpt
for {set attempt 1} {1} {incr attempt} {
  if {![catch route message]} {
    break
  }
  if {$attempt == 3 || ![regexp {DRT-1231\] Pin (\S+)/\S+ does not have access point} $message -> name]} {
    utl::error FLW 84 "detailed_route: [lindex [split $message \n] 0]"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 88 "detailed_route named $name, which is not in the block"
  }
  puts "ECO route: attempt $attempt stopped at $name, its nets lose their wires"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      destroy_wire $net
    }
  }
}

# Rerouted long nets can break the antenna rule again, so repair and
# route repeat until no diode goes in, at most three times.
for {set pass 0} {$pass < 3 && [repair_antennas -ratio_margin 10]} {incr pass} {
  route
}
check_antennas -report_file $build_dir/reports/eco_antennas.rpt

check_router_report $build_dir/reports/eco_drc.rpt

if {![design_is_routed]} {
  utl::error FLW 87 "the design has unrouted nets"
}

# ============================================================================
# Filler and supplies
# ============================================================================

filler_placement [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
global_connect
check_placement -verbose

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  utl::error FLW 85 "$unconnected supply pins unconnected"
}

# ============================================================================
# Views
# ============================================================================

write_db  $build_dir/6_eco.odb
write_def $build_dir/6_eco.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build_dir/6_eco.v
