# ----------------------------------------------------------------------------
# cts.tcl : clock gate clones, clock trees and domain balance
# ----------------------------------------------------------------------------

set input 5_dpl.odb
source flow/open.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set cells_placed [llength [$block getInsts]]

# The platform estimates clock wires at 51 ohm/um, M5 has 19.
set_wire_rc -clock -layer M5

set clock_buffer BUFx12_ASAP7_75t_SL
set clock_master [$db findMaster $clock_buffer]

proc place_at {inst x y} {
  set x [expr {min(max(int($x), [$::core xMin]), [$::core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(int($y), [$::core yMin]), [$::core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc new_buffer {name master input x y} {
  set buffer [odb::dbInst_create $::block $master $name]
  set net    [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  place_at $buffer $x $y
  return $buffer
}

proc centre_of {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# ============================================================================
# Sinks kept off the tree builder
# ============================================================================

# The framer port is timed against the core_clk pin, so its registers get
# a branch of their own from the pin, built after the main tree. The tree
# builder would give the SRAMs a macro tree clocked well ahead of the
# registers, so they are taken off too and hang on the register tree later.
set core_net [[$block findBTerm core_clk] getNet]
set framer_sinks {}
set sram_pins    {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {[string match u_framer_port/* [$inst getName]]} {
    lappend framer_sinks $iterm
  } elseif {[[$inst getMaster] isBlock]} {
    lappend sram_pins $iterm
  }
}
if {![llength $framer_sinks] || [llength $sram_pins] != 8} {
  utl::error FLW 60 "found [llength $framer_sinks] framer-port registers and [llength $sram_pins] SRAM clock pins on core_clk"
}
foreach iterm [concat $framer_sinks $sram_pins] {
  $iterm disconnect
}
puts "kept off the tree: [llength $framer_sinks] framer-port registers, [llength $sram_pins] SRAMs"

# ============================================================================
# Clock gate clones
# ============================================================================

# One clock gate serves a whole storage entry, whose bits follow the data
# path across the block (a write queue entry spans 165 x 118 um). Each gate
# is split by placement into clones with the same enable and test enable,
# one at the centre of each group of at most 24 registers within 24 um, so
# a gated branch is one gate and one short net, like a leaf of the tree.
# Wider groups of a few registers made a gate drive across a deskew SRAM
# (eight registers over 44 um, 132 ps of clock slew at TT and the latest
# core sinks; four over 39 um with the limit at four), so a stray register
# gets a clone of its own.
set cluster_size   24
set cluster_extent [expr {24 * $dbu}]

proc extent {sinks index} {
  set values [lmap sink $sinks {lindex $sink $index}]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc split_sinks {sinks} {
  set width  [extent $sinks 1]
  set height [extent $sinks 2]
  set span [expr {max($width, $height)}]
  if {[llength $sinks] == 1
      || ([llength $sinks] <= $::cluster_size && $span <= $::cluster_extent)} {
    return [list $sinks]
  }
  set index  [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 $half-1]] [split_sinks [lrange $sorted $half end]]]
}

proc gate_master {count} {
  set size [expr {$count <= 4 ? 1 : ($count <= 10 ? 2 : ($count <= 18 ? 3 : 4))}]
  return [$::db findMaster ICGx${size}_ASAP7_75t_SL]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set clones 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set groups [split_sinks $sinks]

  set first [lindex $groups 0]
  $gate swapMaster [gate_master [llength $first]]
  place_at $gate {*}[centre_of [lmap sink $first {lindex $sink 0}]]

  set number 0
  foreach group [lrange $groups 1 end] {
    incr number
    set iterms [lmap sink $group {lindex $sink 0}]
    set clone [odb::dbInst_create $block [gate_master [llength $group]] "[$gate getName]_clone$number"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_clone$number"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    place_at $clone {*}[centre_of $iterms]
    incr clones
  }
}
puts "clock gates: [llength $gates], clones added: $clones"

detailed_placement

# ============================================================================
# Trees
# ============================================================================

# Only the port nets get trees. A gate clone drives its own registers
# directly, so it is one more sink of the tree and adds only its own delay.
set clock_ports {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 hclk}
set port_nets [lmap port $clock_ports {[[$block findBTerm $port] getNet] getName}]

clock_tree_synthesis \
  -clk_nets $port_nets \
  -root_buf $clock_buffer \
  -buf_list $clock_buffer \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 30 \
  -distance_between_buffers 80 \
  -repair_clock_nets

# The builder uses one buffer size. Every buffer that drives other tree
# buffers is doubled in strength, because its load is mostly wire.
set trunk_master [$db findMaster BUFx24_ASAP7_75t_SL]
set trunk_count 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
      $inst swapMaster $trunk_master
      incr trunk_count
      break
    }
  }
}
puts "tree buffers driving tree buffers, now BUFx24: $trunk_count"

# The builder places its buffers on the points of its own topology, which
# left some leaf buffers of the small hclk tree 60 um from their registers.
# A tree buffer that drives only registers, gates and macros and stands
# more than 20 um from the centre of its loads is moved there, and the
# split below then shortens the nets above it.
set moved_leaves 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set loads [lmap term [[[$inst findITerm Y] getNet] getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  if {![llength $loads]} {
    continue
  }
  set leaf 1
  foreach iterm $loads {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
      break
    }
  }
  lassign [centre_of $loads] x y
  lassign [$inst getLocation] buffer_x buffer_y
  if {$leaf && abs($x - $buffer_x) + abs($y - $buffer_y) > 20 * $dbu} {
    place_at $inst $x $y
    incr moved_leaves
  }
}
puts "leaf buffers moved to the centre of their loads: $moved_leaves"

# A buffer drives tree buffers when any load on its output is a buffer.
proc drives_buffers {inst} {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
# A few tree nets reach leaves far apart, with a slow edge at the far end.
# Such a net is split by placement, and each group beyond the first gets a
# copy of the driver at its centre, until no net spans more than 30 um.
# Only nets whose loads are leaves are split.
set tree_extent [expr {30 * $dbu}]

proc split_loads {loads} {
  set width  [extent $loads 1]
  set height [extent $loads 2]
  if {[llength $loads] == 1 || max($width, $height) <= $::tree_extent} {
    return [list $loads]
  }
  set index  [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 $half-1]] [split_loads [lrange $sorted $half end]]]
}

set split_count 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] && ![string match delaybuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
    }
  }
  # A trunk net, whose loads drive tree buffers themselves, spans the
  # block by design and is left whole: split, its copies all hang on the
  # net above. In the first tree of RTL 21c7956, the four level-2 buffers of
  # the gate tree split into 16, clkbuf_0_core_clk then into 13 copies on
  # the root net (136.6 fF), and every leaf came 70 to 100 ps later (core
  # 359.2 to 454.4 ps at SS).
  set trunk 0
  foreach load $loads {
    if {[drives_buffers [[lindex $load 0] getInst]]} {
      set trunk 1
      break
    }
  }
  if {$trunk} {
    continue
  }
  set groups [split_loads $loads]
  set number 0
  foreach group [lrange $groups 1 end] {
    incr number
    set iterms [lmap load $group {lindex $load 0}]
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split$number"]
    set copy_net [odb::dbNet_create $block "[$net getName]_split$number"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $copy_net
    }
    place_at $copy {*}[centre_of $iterms]
    incr split_count
  }
}
puts "tree nets split by placement: $split_count buffers added"

# The builder can leave the buffer above a group of leaf buffers far from
# that group: in record h, clkbuf_5_31 stood 93 um from the centre of its
# seven leaf buffers at the east edge, and the routed net reached the
# farthest with a 241.7 ps slew, behind which sat the latest core sinks.
# A buffer whose loads are all leaf buffers, and whose loads' centre lies
# more than 40 um away, is moved to that centre; its input net, which has
# one load, takes the distance with a sharp edge.
set moved_feeders 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set loads [lmap term [[[$inst findITerm Y] getNet] getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  if {![llength $loads]} {
    continue
  }
  set feeder 1
  foreach iterm $loads {
    set load [$iterm getInst]
    if {![string match BUF* [[$load getMaster] getName]] || [drives_buffers $load]} {
      set feeder 0
      break
    }
  }
  lassign [centre_of $loads] x y
  lassign [$inst getLocation] buffer_x buffer_y
  if {$feeder && abs($x - $buffer_x) + abs($y - $buffer_y) > 40 * $dbu} {
    place_at $inst $x $y
    incr moved_feeders
  }
}
puts "buffers above leaf groups moved to the centre of their loads: $moved_feeders"

# The port's own driver would see every branch of the tree. A strong
# buffer beside each clock pin takes them over and keeps the edge sharp.
set root_master [$db findMaster BUFx24_ASAP7_75t_SL]
foreach port $clock_ports {
  set port_net [[$block findBTerm $port] getNet]
  set loads [$port_net getITerms]
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set root [odb::dbInst_create $block $root_master clock_root_$port]
  set net  [odb::dbNet_create $block clock_root_${port}_net]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$root findITerm A] connect $port_net
  [$root findITerm Y] connect $net
  place_at $root [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
}
set core_net [[$block findBTerm core_clk] getNet]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Clock gates sized for their routed load
# ============================================================================

# Every clock pin must hold 60 ps of slew at TT, and the routed slew at SS
# was 1.20 to 1.48 times that at TT. A gate goes up the ladder one size at
# a time until the worst slew at its loads, as estimated here and scaled
# to extraction, is within 55 ps at SS. On the routed release block of
# runs 2026-12-27-o (make gate-slew-correlation) the extracted load slew
# was 1.02 to 1.04 times this estimate on average and 1.06 to 1.09 times
# at the 90th percentile for each gate size, so the scale is 1.10. The few
# gates whose routed wire runs far past the estimate are sized again at
# global route. ICGx1 to ICGx5 have one clock pin load, and the DC sizes
# (5.9 fF against 2.2 fF) come last, ahead of the leaf balance, which sees
# them. The count-based sizes of the clones go to the tree builder
# unchanged, because sized before it the same gates gave a core tree 35 ps
# later (387.8 ps against 352.1 ps at its latest sink at SS, placement
# estimates, one placed database).
set gate_ladder      {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC}
set gate_slew_ratio  1.10
set gate_slew_target 55.0

proc gate_load_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return [expr {$worst * $::gate_slew_ratio}]
}

set gate_growth {}
set gates_over  {}
foreach inst [$block getInsts] {
  if {![regexp {^(ICGx\w+)_ASAP7_75t_SL$} [[$inst getMaster] getName] -> size]
      || [[$inst findITerm GCLK] getNet] eq "NULL"} {
    continue
  }
  set step [lsearch $gate_ladder $size]
  if {$step < 0} {
    utl::error FLW 64 "clock gate [$inst getName] is an $size, which is not on the gate ladder"
  }
  set first $step
  while {[gate_load_slew $inst] > $gate_slew_target && $step + 1 < [llength $gate_ladder]} {
    incr step
    $inst swapMaster [$db findMaster [lindex $gate_ladder $step]_ASAP7_75t_SL]
  }
  if {$step > $first} {
    dict incr gate_growth "$size to [lindex $gate_ladder $step]"
  }
  if {[gate_load_slew $inst] > $gate_slew_target} {
    lappend gates_over [$inst getName]
  }
}
puts "clock gates sized up for their load: [expr {[dict size $gate_growth] ? $gate_growth : 0}]"
puts "clock gates over $gate_slew_target ps at SS, scaled, at the top of the ladder: [llength $gates_over] $gates_over"

# Register and SRAM clock pins below a net, through buffers and, unless
# told otherwise, clock gates
proc tree_sinks {net {through_gates 1}} {
  set sinks   {}
  set pending [list $net]
  while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master] || ($through_gates && [string match ICG* $master])} {
        set output [lindex [lmap term [[$iterm getInst] getITerms] {
          expr {[$term isOutputSignal] ? [$term getNet] : [continue]}
        }] 0]
        if {$output ne "" && $output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[string match SDFH* $master] || [[[$iterm getInst] getMaster] isBlock]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Late arrival at SS, in ps, of every pin, read as the constraints read it
proc arrivals {iterms corner} {
  sta::worst_slack_cmd max
  set times {}
  foreach iterm $iterms {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL"} {
      continue
    }
    dict for {key seconds} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
      if {[lindex $key 1] eq $corner} {
        lappend times [expr {1e12 * $seconds}]
      }
    }
  }
  if {![llength $times]} {
    utl::error FLW 61 "no clock arrival at [llength $iterms] pins"
  }
  return $times
}

# Clock port above an instance, through buffers and clock gates
proc clock_port_of {inst} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set input [lindex [lmap term [$inst getITerms] {expr {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK} ? $term : [continue]}}] 0]
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set inst [lindex [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? [$term getInst] : [continue]}}] 0]
    if {$inst eq ""} {
      return ""
    }
  }
  return ""
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ============================================================================
# Leaf balance
# ============================================================================

# The tree builder leaves the core leaves spread over about 80 ps at SS,
# early near the east root and late in the west band, and no single
# branch holds the spread. The window is set by the late end, the register
# arrival that only 0.5% of the registers exceed, and every leaf (a clock
# gate, or a buffer that drives registers) that arrives more than 50 ps
# before it gets up to three delay buffers in front of it, one for each
# 25 ps. Late leaves are left as built, because feeding them from higher
# up loads the trunk and delays every other branch.
set delay_master [$db findMaster BUFx4_ASAP7_75t_SL]
set window_width 50.0
# A buffer that drives tree buffers besides registers is not a leaf, since
# a delay in front of it would move its whole subtree.
proc leaf_registers {inst} {
  set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? [$term getNet] : [continue]}}] 0]
  if {$output eq "" || $output eq "NULL"} {
    return {}
  }
  foreach term [$output getITerms] {
    if {[$term isInputSignal] && [regexp {^(BUF|ICG)} [[[$term getInst] getMaster] getName]]} {
      return {}
    }
  }
  return [lmap term [$output getITerms] {
    expr {[[$term getMTerm] getName] eq "CLK" && [string match SDFH* [[[$term getInst] getMaster] getName]] ? $term : [continue]}
  }]
}

set leaf_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] || [string match BUF* $master]} {
    set registers [leaf_registers $inst]
    if {[llength $registers] && [clock_port_of $inst] eq "core_clk"} {
      dict set leaf_cells $inst $registers
    }
  }
}

estimate_parasitics -placement
set register_times [lsort -real [arrivals [concat {*}[dict values $leaf_cells]] slow]]
set late_edge [lindex $register_times [expr {int(0.995 * ([llength $register_times] - 1))}]]
set window_low [expr {$late_edge - $window_width}]
set early {}
dict for {inst registers} $leaf_cells {
  set lead [expr {$window_low - [mean [arrivals $registers slow]]}]
  if {$lead > 0} {
    dict set early $inst [expr {min(3, int(ceil($lead / 25.0)))}]
  }
}

proc delay_in_front {inst count prefix} {
  for {set step 0} {$step < $count} {incr step} {
    set input [lindex [lmap term [$inst getITerms] {expr {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK} ? $term : [continue]}}] 0]
    set name ${prefix}_[incr ::delayed]
    set buffer [odb::dbInst_create $::block $::delay_master $name]
    set net    [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$input getNet]
    [$buffer findITerm Y] connect $net
    $input disconnect
    $input connect $net
    place_at $buffer {*}[$inst getLocation]
  }
}

set delayed 0
dict for {inst count} $early {
  delay_in_front $inst $count clock_leaf_delay
}
puts [format "leaf balance: window %.1f to %.1f ps, %d early leaves delayed by %d buffers" \
  $window_low $late_edge [dict size $early] $delayed]

# ============================================================================
# SRAM clock pins
# ============================================================================

# The macros need about 50 ps of hold at every corner, and the payload
# read launches at the SRAM clock into the early framer-port branch, so an
# SRAM is clocked at the early edge of the register window, not at its
# mean. Each SRAM pin gets a BUFx24 beside it, fed by a BUFx4 tap on the
# tree net within 60 um whose arrival suits the window's edge. The small
# tap keeps the pin's load, about that of 40 registers, off the trunk: a
# strong buffer hung there directly slowed the west leaves by 20 ps.
set sram_target [expr {$window_low + 5.0}]
set tap_master  [$db findMaster BUFx4_ASAP7_75t_SL]
set tap_reach   [expr {60 * $dbu}]

proc net_arrival {net} {
  set driver [lindex [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
  return [mean [arrivals [list $driver] slow]]
}

estimate_parasitics -placement
set tree_nets {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] && [clock_port_of $inst] eq "core_clk"} {
    set net [[$inst findITerm Y] getNet]
    if {![catch {net_arrival $net} time]} {
      dict set tree_nets $net [list $time {*}[$inst getLocation]]
    }
  }
}

# First guess of the tap and buffer delay, corrected once from the result
set sram_offset {}
foreach iterm $sram_pins {
  dict set sram_offset $iterm 60.0
}
set sram_taps {}
for {set round 0} {$round < 2} {incr round} {
  foreach iterm $sram_pins {
    set box   [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best_error inf
    dict for {net info} $tree_nets {
      lassign $info time net_x net_y
      if {abs($net_x - $pin_x) + abs($net_y - $pin_y) > $tap_reach} {
        continue
      }
      set error [expr {abs($time + [dict get $sram_offset $iterm] - $sram_target)}]
      if {$error < $best_error} {
        set best_error $error
        set feed $net
      }
    }
    if {$best_error == inf} {
      utl::error FLW 63 "no core tree net within 60 um of [[$iterm getInst] getName]"
    }
    set name [string map {/u_macro {} / _ \\ {} [ {} ] {} . _} [[$iterm getInst] getName]]
    if {$round == 0} {
      set tap    [new_buffer clock_sram_tap_$name $tap_master $feed {*}[lrange [dict get $tree_nets $feed] 1 2]]
      set buffer [new_buffer clock_sram_$name $root_master [[$tap findITerm Y] getNet] $pin_x $pin_y]
      $iterm connect [[$buffer findITerm Y] getNet]
      dict set sram_taps $iterm $tap
    } else {
      set tap [dict get $sram_taps $iterm]
      [$tap findITerm A] disconnect
      [$tap findITerm A] connect $feed
      place_at $tap {*}[lrange [dict get $tree_nets $feed] 1 2]
    }
  }
  estimate_parasitics -placement
  foreach iterm $sram_pins {
    set feed [[[dict get $sram_taps $iterm] findITerm A] getNet]
    dict set sram_offset $iterm [expr {[mean [arrivals [list $iterm] slow]] - [lindex [dict get $tree_nets $feed] 0]}]
  }
}

# A pin still more than 15 ps ahead of the edge gets delay buffers in
# front of its tap, one for each 25 ps.
foreach iterm $sram_pins {
  set lead [expr {$window_low - [mean [arrivals [list $iterm] slow]]}]
  if {$lead > 15} {
    delay_in_front [dict get $sram_taps $iterm] [expr {min(3, int(round($lead / 25.0)))}] clock_sram_delay
  }
}
estimate_parasitics -placement
foreach iterm $sram_pins {
  puts [format "%s clocked %.1f ps after the window's early edge, fed from %s" [[$iterm getInst] getName] \
    [expr {[mean [arrivals [list $iterm] slow]] - $window_low}] [[[[dict get $sram_taps $iterm] findITerm A] getNet] getName]]
}

# ============================================================================
# Framer-port branch
# ============================================================================

# A buffer beside the pin drives one buffer for each band of about 48
# registers, each placed at the centre of its band.
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set framer_root [new_buffer clock_framer $clock_master $core_net \
  [expr {[$core xMax] - [$clock_master getWidth] - 2 * $dbu}] \
  [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set framer_net [[$framer_root findITerm Y] getNet]

set by_height [lsort -command {apply {{a b} {
  expr {[lindex [[$a getInst] getLocation] 1] - [lindex [[$b getInst] getLocation] 1]}
}}} $framer_sinks]
set band_size 48
set bands [expr {([llength $by_height] + $band_size - 1) / $band_size}]
set band_size [expr {([llength $by_height] + $bands - 1) / $bands}]
for {set band 0} {$band < $bands} {incr band} {
  set members [lrange $by_height [expr {$band * $band_size}] [expr {($band + 1) * $band_size - 1}]]
  set buffer [new_buffer clock_framer_$band $clock_master $framer_net {*}[centre_of $members]]
  foreach iterm $members {
    $iterm connect [[$buffer findITerm Y] getNet]
  }
}
puts "framer-port branch: [llength $framer_sinks] registers in $bands bands"

# ============================================================================
# Gated and free registers
# ============================================================================

# The builder gives the free registers a subtree of their own (its root
# net ends in _regs). Registers behind a clock gate arrive one gate delay
# later, so the free subtree is delayed at its root by the buffers that
# bring both means within one buffer delay.
estimate_parasitics -placement
foreach port $clock_ports {
  set regs_net [$block findNet [[[$block findBTerm $port] getNet] getName]_regs]
  if {$regs_net eq "NULL"} {
    puts "$port: no subtree of free registers"
    continue
  }
  set port_net [[$block findBTerm $port] getNet]
  set free  [tree_sinks $port_net 0]
  set all   [tree_sinks $port_net]
  set gated [lmap iterm $all {expr {$iterm in $free ? [continue] : $iterm}}]
  if {![llength $gated]} {
    continue
  }
  set lag [expr {[mean [arrivals $gated slow]] - [mean [arrivals $free slow]]}]
  set count [expr {max(0, int(round($lag / 25.0)))}]
  set driver [lindex [lmap term [$regs_net getITerms] {expr {[$term isOutputSignal] ? [$term getInst] : [continue]}}] 0]
  lassign [$driver getLocation] x y
  for {set step 0} {$step < $count} {incr step} {
    set loads [lmap term [$regs_net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    set buffer [odb::dbInst_create $block $clock_master clock_free_${port}_$step]
    set net    [odb::dbNet_create $block clock_free_${port}_${step}_net]
    $net setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $regs_net
    [$buffer findITerm Y] connect $net
    place_at $buffer $x $y
  }
  puts [format "%s: gated registers %.1f ps behind the free ones, %d buffers added" $port $lag $count]
}

# ============================================================================
# Domain balance
# ============================================================================

# In shift mode one tester clock drives all six ports, so data between the
# trees is timed for hold. Each lane tree and the hclk tree are delayed at
# the root to the mean arrival of core_clk at SS, which keeps those paths
# about as safe for hold as the paths inside one tree.
estimate_parasitics -placement
set core_mean [mean [arrivals [tree_sinks $core_net] slow]]
set delay_master [$db findMaster BUFx4_ASAP7_75t_SL]
set balanced {lane_clk0 lane_clk1 lane_clk2 lane_clk3 hclk}

# Each balanced root first gets a chain of delay buffers beside its pin,
# and the tree hangs on the tap of the chain that matches core_clk best.
set chain_length 40

proc lags {} {
  estimate_parasitics -placement
  set result {}
  foreach port $::balanced {
    set sinks [tree_sinks [[$::block findBTerm $port] getNet]]
    dict set result $port [expr {$::core_mean - [mean [arrivals $sinks slow]]}]
  }
  return $result
}

proc hang_tree {port tap} {
  set tree_inputs [dict get $::tree_inputs $port]
  set net [lindex [dict get $::delay_taps $port] $tap]
  foreach iterm $tree_inputs {
    $iterm disconnect
    $iterm connect $net
  }
}

set tree_inputs {}
set delay_taps  {}
foreach port $balanced {
  set port_net [[$block findBTerm $port] getNet]
  set pin_box  [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  dict set tree_inputs $port [$port_net getITerms]
  set taps [list $port_net]
  for {set step 1} {$step <= $chain_length} {incr step} {
    set buffer [odb::dbInst_create $block $delay_master clock_delay_${port}_$step]
    set net    [odb::dbNet_create $block clock_delay_${port}_${step}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [lindex $taps end]
    [$buffer findITerm Y] connect $net
    place_at $buffer $x $y
    lappend taps $net
  }
  dict set delay_taps $port $taps
}

# Two trial taps give the delay of one buffer in the chain.
set trial 10
set before [lags]
foreach port $balanced {
  hang_tree $port $trial
}
set after [lags]
foreach port $balanced {
  set step [expr {([dict get $before $port] - [dict get $after $port]) / $trial}]
  set tap  [expr {$step > 0 ? int(round([dict get $before $port] / $step)) : 0}]
  set tap  [expr {min(max($tap, 0), $chain_length)}]
  hang_tree $port $tap
  dict set chosen $port $tap
}

# Buffers beyond the chosen tap drive nothing.
foreach port $balanced {
  set taps [dict get $delay_taps $port]
  for {set step $chain_length} {$step > [dict get $chosen $port]} {incr step -1} {
    set buffer [$block findInst clock_delay_${port}_$step]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy [lindex $taps $step]
  }
}
dict for {port lag} [lags] {
  puts [format "%s: %d delay buffers at the root, %.1f ps behind core_clk" $port [dict get $chosen $port] $lag]
}

set cells_tree [llength [$block getInsts]]
detailed_placement
optimize_mirroring
check_placement -verbose

# ============================================================================
# Tree report
# ============================================================================

set ::clock_tree_built 1
source $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts [format "%-10s %-5s %6s %8s %8s %8s %8s" clock corner sinks min mean max skew]
set plan_misses {}
foreach port {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 hclk} {
  set sinks [tree_sinks [[$block findBTerm $port] getNet]]
  if {$port eq "core_clk"} {
    set sinks [lmap iterm $sinks {expr {[string match clock_framer* [[$iterm getNet] getName]] ? [continue] : $iterm}}]
  }
  foreach corner {slow fast} {
    set times [arrivals $sinks $corner]
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "%-10s %-5s %6d %8.1f %8.1f %8.1f %8.1f" $port $corner [llength $times] \
      $low [mean $times] $high [expr {$high - $low}]]
    if {$corner eq "slow" && ([mean $times] > 300 || $high - $low > 60)} {
      lappend plan_misses $port
    }
  }
}
# Earliest and latest core leaves at SS, which name the branches that
# hold the ends of the skew
set leaf_means {}
dict for {inst registers} $leaf_cells {
  lassign [$inst getLocation] x y
  lappend leaf_means [list [mean [arrivals $registers slow]] [$inst getName] [llength $registers] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set leaf_means [lsort -real -index 0 $leaf_means]
foreach {label range} {earliest {0 4} latest {end-4 end}} {
  foreach leaf [lrange $leaf_means {*}$range] {
    puts [format "%-8s leaf %6.1f ps  %-60s %3d registers at %.1f, %.1f um" $label {*}$leaf]
  }
}

set framer_times [arrivals $framer_sinks slow]
puts [format "framer-port registers at SS: %.1f to %.1f ps" \
  [tcl::mathfunc::min {*}$framer_times] [tcl::mathfunc::max {*}$framer_times]]
puts "cells added by the tree stage: [expr {$cells_tree - $cells_placed}]"

report_check_types -max_slew -max_capacitance -max_fanout -violators
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

global_connect

# The plan is 300 ps of mean insertion and 60 ps of skew at SS, which
# leave room for repair and extraction inside 350 and 80 ps. A miss is
# reported here and in the run record, and the tree is kept for the
# rest of the flow.
if {[llength $plan_misses]} {
  utl::warn FLW 62 "clock trees miss their plan at SS: $plan_misses"
}
write_db $build_dir/6_cts.odb
