# ----------------------------------------------------------------------------
# place_detail.tcl : repair and legal placement ahead of the clock tree
# ----------------------------------------------------------------------------

set input 4_stitch.odb
source flow/open.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

# ============================================================================
# Framer port cells
# ============================================================================

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The driver among a gate's inputs that is a register, else the first
proc register_before {inst} {
  set first NULL
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "NULL"} {
      continue
    }
    if {[[$driver getMaster] isSequential]} {
      return $driver
    }
    if {$first eq "NULL"} {
      set first $driver
    }
  }
  return $first
}

proc pin_height {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc put {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Each framer output stands in one row beside its pin: port buffer, then
# the shift gate after the QN-only register. A response data register sits
# at the height of its macro read pin, two to a row, and its gate
# beside it, so the macro read path runs straight east.
set read_macro [lindex [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? [$inst getName] : [continue]}
}]] 0]
set read_macro [$block findInst $read_macro]
set east [$core xMax]
set placed_cells 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match fr_* $name] || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set buffer   [driver_of [$bterm getNet]]
  set gate     [driver_of [input_net $buffer]]
  set register [register_before $gate]
  set y [pin_height $bterm]
  put $buffer [expr {$east - [[$buffer getMaster] getWidth]}] $y
  incr placed_cells
  if {![string match SDFH* [[$register getMaster] getName]]} {
    put $gate [expr {$east - 2 * $dbu}] $y
    incr placed_cells
    continue
  }
  set register_x [expr {$east - 3.5 * $dbu}]
  if {[regexp {^fr_rsp_data\[(\d+)\]$} $name -> bit]} {
    set box [[$read_macro findITerm rd_out\[[expr {$bit % 128}]\]] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set register_x [expr {$east - ($bit < 128 ? 3.5 : 5.8) * $dbu}]
  }
  put $register $register_x $y
  put $gate [expr {$register_x + [[$register getMaster] getWidth]}] $y
  incr placed_cells 2
}

# Request registers beside their input buffers
foreach bterm [$block getBTerms] {
  if {![string match fr_req_* [$bterm getName]]} {
    continue
  }
  set y [pin_height $bterm]
  foreach iterm [[$bterm getNet] getITerms] {
    set buffer [$iterm getInst]
    put $buffer [expr {$east - [[$buffer getMaster] getWidth]}] $y
    foreach load [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal] && [string match u_framer_port/* [[$load getInst] getName]]} {
        put [$load getInst] [expr {$east - 2.5 * $dbu}] $y
      }
    }
    incr placed_cells
  }
}
puts "framer port cells placed by the pins: $placed_cells"

# ============================================================================
# Bridge buses
# ============================================================================

# Each launching register of a bridge bus stands beside its capturing
# register, so that every bit of the bus crosses the same short distance.
set bus_pairs {
  read_hold  br_rdata
  hold_addr  reg_addr
  hold_wdata reg_wdata
  hold_write access_write
}
set bridge_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_reg_bridge/(\w+)(\\\[\d+\\\])?\$} [$inst getName] -> register bit]} {
    dict set bridge_registers $register$bit $inst
  }
}
# Buffers that timing-driven placement put on a launching register's
# output stay where the register stood before it moves. In record i,
# u_reg_bridge/place15998 stood 70 um from read_hold[0], beside that
# register's enable mux in the core, and the capturing side hung behind
# it: the read data bits reached br_rdata in 190 to 392 ps at SS against
# 110 to 139 ps for bits whose net had no such buffer, a spread of 281.6
# ps. Those buffers are taken out before the move (their loads go to
# their input net), and the repair below buffers the nets again from
# the new places.
proc unbuffer {net} {
  set removed 0
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$load getMaster] getName]]} {
      continue
    }
    # A buffer that drives a port (the end of a scan chain) stays.
    set output [[$load findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getBTerms]]} {
      continue
    }
    if {$output ne "NULL"} {
      foreach term [$output getITerms] {
        if {[$term isInputSignal]} {
          $term disconnect
          $term connect $net
        }
      }
      odb::dbNet_destroy $output
    }
    odb::dbInst_destroy $load
    incr removed
    # A chain of buffers is followed from the same net.
    return [expr {$removed + [unbuffer $net]}]
  }
  return $removed
}

set moved 0
set unbuffered 0
dict for {launch capture} $bus_pairs {
  dict for {key inst} $bridge_registers {
    if {![regexp "^${launch}(.*)\$" $key -> bit] || ![dict exists $bridge_registers $capture$bit]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr unbuffered [unbuffer [$iterm getNet]]
      }
    }
    lassign [[dict get $bridge_registers $capture$bit] getLocation] x y
    put $inst $x $y
    incr moved
  }
}
puts "bridge buses: $moved launching registers moved, $unbuffered buffers on their outputs taken out"
# 32 read data, 12 address, 16 write data and 1 write bits
if {$moved != 61} {
  utl::error FLW 30 "bridge buses: moved $moved launching registers, expected 61"
}

detailed_placement
estimate_parasitics -placement

# Slew, capacitance and fanout first, then setup. repair_design leaves nets
# under case analysis alone, so the test ports are released while it runs.
# scan_en and test_mode reach every scan flop, clock gate and reset
# synchronizer, and each scan_in crosses the block to its chain.
unset_case_analysis [get_ports {test_mode scan_en scan_in*}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en scan_in*}]
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Fan-out of long nets
# ============================================================================

# Global route estimates a net of many loads faster than extraction finds
# it, so its repair misses it: in runs 2026-12-26-l place8491, a BUFx10 in
# client 2's accumulator, drove 97 loads over 74 fF and reached its far
# load 171.6 ps after its output (design review, finding D28), though the
# loads lay within 22.9 x 11.1 um at placement. A net of more than 32
# loads whose half-perimeter exceeds 30 um is split by placement into
# groups of at most 24 loads within 24 um, and each group beyond the first
# gets a copy of the driver at its centre, fed from the driver's own
# inputs, so the path gains no stage.
set fanout_bound 32
set span_bound   [expr {30 * $dbu}]
set group_size   24
set group_extent [expr {24 * $dbu}]

proc extent {loads index} {
  set values [lmap load $loads {lindex $load $index}]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc split_loads {loads} {
  set width  [extent $loads 1]
  set height [extent $loads 2]
  if {[llength $loads] == 1
      || ([llength $loads] <= $::group_size && max($width, $height) <= $::group_extent)} {
    return [list $loads]
  }
  set index  [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 $half-1]] [split_loads [lrange $sorted $half end]]]
}

# A net of more than the bound's loads over more than its span, as
# {driver loads}, or an empty list. Gated clock nets get their tree at the
# tree stage.
proc long_net {net} {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
    return {}
  }
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {$driver eq "NULL" || [llength $loads] <= $::fanout_bound
      || [string match ICG* [[[$driver getInst] getMaster] getName]]
      || [extent $loads 1] + [extent $loads 2] <= $::span_bound} {
    return {}
  }
  return [list $driver $loads]
}

set long_nets {}
foreach net [$block getNets] {
  set found [long_net $net]
  if {![llength $found]} {
    continue
  }
  lassign $found driver loads
  set master [[$driver getInst] getMaster]
  if {[$master isSequential] || [llength [lmap term [$master getMTerms] {
        expr {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "OUTPUT" ? $term : [continue]}}]] != 1} {
    utl::warn FLW 31 "[$net getName]: [llength $loads] loads, driver [$master getName] is not a single-output gate, left whole"
    continue
  }
  lappend long_nets [list $net $driver $loads]
}

set copies 0
foreach item $long_nets {
  lassign $item net driver loads
  set inst   [$driver getInst]
  set groups [split_loads $loads]
  foreach group [lrange $groups 1 end] {
    incr copies
    set copy     [odb::dbInst_create $block [$inst getMaster] fanout_$copies]
    set copy_net [odb::dbNet_create $block fanout_${copies}_net]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load iterm x y
      $iterm disconnect
      $iterm connect $copy_net
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $copy setPlacementStatus PLACED
  }
}
puts "long nets of more than $fanout_bound loads split: [llength $long_nets], driver copies: $copies"
detailed_placement
estimate_parasitics -placement

# Buffer removal is left out, so that timing repair keeps the split nets.
repair_timing -setup -repair_tns 100 -skip_buffer_removal
detailed_placement

# Legalization stretches some scan nets past the slew limit again.
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en scan_in*}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en scan_in*}]
detailed_placement
optimize_mirroring
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_design_area
set wide_nets 0
foreach net [$block getNets] {
  if {[llength [long_net $net]]} {
    incr wide_nets
  }
}
puts "nets of more than $fanout_bound loads over more than 30 um of half-perimeter left: $wide_nets"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_tns -digits 1
report_wns -digits 1
report_checks -path_delay max -corner slow -group_path_count 1 -format end

global_connect
write_db $build_dir/5_dpl.odb
