# ----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains by location, one clock port each
# ----------------------------------------------------------------------------

set input 4_gpl.odb
source flow/open.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# ============================================================================
# Flops by clock port
# ============================================================================

# Follows a clock net up through buffers, inverters and clock gates to the
# port that drives it.
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# A synchronizer's two stages stay together, first stage then second, so
# that no chain ends on a first stage and the first stage feeds nothing but
# the second.
set first_stage  {}
set second_stage {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)/meta\$} [$inst getName] -> prefix]} {
    dict set first_stage $prefix $inst
  }
  if {[regexp {^(.*)/q\$} [$inst getName] -> prefix]} {
    dict set second_stage $prefix $inst
  }
}

set port_of {}
set units   {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set members [list $inst]
  if {[regexp {^(.*)/q\$} [$inst getName] -> prefix] && [dict exists $first_stage $prefix]} {
    continue
  }
  if {[regexp {^(.*)/meta\$} [$inst getName] -> prefix] && [dict exists $second_stage $prefix]} {
    lappend members [dict get $second_stage $prefix]
  }

  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $port_of $clock_net]} {
    dict set port_of $clock_net [clock_port $clock_net]
  }
  lassign [$inst getLocation] x y
  dict lappend units [dict get $port_of $clock_net] [list $x $y $members]
}

# ============================================================================
# Chains
# ============================================================================

# Each clock port's flops run in a serpentine through bands 5.4 um tall and
# are cut into chains of equal length. Every clock port starts with one
# chain, and each further scan port pair goes to the port whose chains are
# longest. When the pairs are too few for 800 flops a chain, the chains
# grow past the limit and the floorplan check fails.
set max_length  800
set band        [expr {round(5.4 * $dbu)}]
set scan_ports  [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]

set needed 0
dict for {port list} $units {
  set flops [tcl::mathop::+ {*}[lmap unit $list {llength [lindex $unit 2]}]]
  dict set flop_count  $port $flops
  dict set chain_count $port 1
  incr needed [expr {int(ceil($flops / double($max_length)))}]
}
while {[tcl::mathop::+ {*}[dict values $chain_count]] < $scan_ports} {
  set longest [lindex [lsort -stride 2 -index 1 -real -decreasing [dict map {port count} $chain_count {
    expr {[dict get $flop_count $port] / double($count)}
  }]] 0]
  dict incr chain_count $longest
}
if {$needed > $scan_ports} {
  set total [tcl::mathop::+ {*}[dict values $flop_count]]
  utl::warn FLW 10 "$total scan flops need $needed chains of $max_length, but there are $scan_ports scan ports"
}

proc serpentine {a b} {
  lassign $a ax ay
  lassign $b bx by
  set band_a [expr {$ay / $::band}]
  set band_b [expr {$by / $::band}]
  if {$band_a != $band_b} {
    return [expr {$band_a - $band_b}]
  }
  return [expr {$band_a % 2 ? $bx - $ax : $ax - $bx}]
}

set chains {}
dict for {port list} $units {
  set count [dict get $chain_count $port]
  set flops [dict get $flop_count $port]
  set split [lrepeat $count {}]
  set done  0
  foreach unit [lsort -command serpentine $list] {
    set members [lindex $unit 2]
    set index   [expr {min($count - 1, $done * $count / $flops)}]
    lset split $index [concat [lindex $split $index] $members]
    incr done [llength $members]
  }
  foreach chain $split {
    lappend chains [list $port $chain]
  }
}

# ============================================================================
# Stitching
# ============================================================================

set buffer_master [$db findMaster [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]]
set core          [$block getCoreArea]

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Port buffer placed just inside the core beside the pin
proc port_buffer {name bterm} {
  set buffer [odb::dbInst_create $::block $::buffer_master $name]
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {min(max($x, [$::core xMin]), [$::core xMax] - [$::buffer_master getWidth])}]
  set y [expr {min(max($y, [$::core yMin]), [$::core yMax] - [$::buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

set index 0
foreach entry $chains {
  lassign $entry port chain

  # Scan input, through a buffer to the first flop
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set net   [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $bterm connect $net
  }
  set buffer [port_buffer "scan_in_buffer_$index" $bterm]
  [$buffer findITerm A] connect $net
  set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$buffer findITerm Y] connect $previous

  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # Scan output, cut from the tie that synthesis gave it and from its port
  # buffer. All scan outputs may share the tie's net.
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set tied  [$bterm getNet]
  $bterm disconnect
  if {[llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
  }
  set net [odb::dbNet_create $block "scan_out_$index"]
  $bterm connect $net
  set buffer [port_buffer "scan_out_buffer_$index" $bterm]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $net

  puts [format "chain %2d  %-10s %4d flops" $index $port [llength $chain]]
  incr index
}

# Ties and nets left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
        odb::dbInst_destroy $inst
      }
      break
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

global_connect
write_db $build_dir/4_stitch.odb
