# ----------------------------------------------------------------------------
# floorplan.tcl : outline, macros, pins and region checks
# ----------------------------------------------------------------------------

set input 1_synth.odb
source flow/open.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# ============================================================================
# Synthesized area by unit
# ============================================================================

set cell_count 0
set cell_area  0.0
set macro_area 0.0
array set unit_cells {}
array set unit_area  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set name   [$inst getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  set unit [string map {\\ {}} [lindex [split $name /] 0]]
  if {![string match */* $name]} {
    set unit top
  }
  if {![info exists unit_area($unit)]} {
    set unit_cells($unit) 0
    set unit_area($unit)  0.0
  }
  incr unit_cells($unit)
  set unit_area($unit) [expr {$unit_area($unit) + $area}]
}

puts [format "%-32s %8s %10s" unit cells area_um2]
foreach unit [lsort -dictionary [array names unit_area]] {
  puts [format "%-32s %8d %10.1f" $unit $unit_cells($unit) $unit_area($unit)]
}
puts [format "%-32s %8d %10.1f" "cells"  $cell_count $cell_area]
puts [format "%-32s %8s %10.1f" "macros" "" $macro_area]

# ============================================================================
# Outline
# ============================================================================

# The outline is frozen at RTL freeze and given as numbers, so a change of
# the synthesized area never moves the die. It came from 53% starting
# utilization at 1.4 to 1 on the RTL of that freeze. The core height is a
# multiple of 2.16 um, eight rows and 45 M4 tracks, so macros flush with
# the north edge keep their pins on track.
set aspect      1.4
set core_width  266.112
set core_height 190.080

# The die margin keeps the die at the core's aspect ratio.
set margin_y 2.16
set margin_x [expr {$aspect * $margin_y}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(MAKE_TRACKS)

puts [format "core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ============================================================================
# Macros
# ============================================================================

# Macros are taken in name order, so the deskew buffers come as lanes 0
# to 3 and the payload halves as bank 0 then bank 1. Each pair is placed
# MY then R0, so both pin edges face the channel between them.
proc macros_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc place_pair {names x y channel} {
  set master [[$::block findInst [lindex $names 0]] getMaster]
  set width  [um [$master getWidth]]
  place_macro -macro_name [lindex $names 0] -location [list $x $y] -orientation MY
  place_macro -macro_name [lindex $names 1] -location [list [expr {$x + $width + $channel}] $y] -orientation R0
  return [expr {2 * $width + $channel}]
}

set halo           2.0
set lane_width     16.0
set east_width     6.0
set deskew_channel 30.0
set bank_channel   15.0

set deskew  [macros_of fakeram7_64x256]
set payload [macros_of fakeram_256x128]
if {[llength $deskew] != 4 || [llength $payload] != 4} {
  utl::error FLW 1 "expected four macros of each kind, found $deskew $payload"
}

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]

# Deskew pairs, lanes 0 and 1 north-west, lanes 2 and 3 south-west
set deskew_height [um [[[$block findInst [lindex $deskew 0]] getMaster] getHeight]]
set deskew_x      [expr {$core_x0 + $lane_width + $halo}]
set pair_width    [place_pair [lrange $deskew 0 1] $deskew_x [expr {$core_y1 - $deskew_height}] $deskew_channel]
place_pair [lrange $deskew 2 3] $deskew_x $core_y0 $deskew_channel
set deskew_east   [expr {$deskew_x + $pair_width + $halo}]

# Payload bank pairs, north-east, bank 0 west of bank 1
set bank_height [um [[[$block findInst [lindex $payload 0]] getMaster] getHeight]]
set bank_width  [expr {2 * [um [[[$block findInst [lindex $payload 0]] getMaster] getWidth]] + $bank_channel}]
set bank1_x     [expr {$core_x1 - $east_width - $halo - $bank_width}]
set bank0_x     [expr {$bank1_x - 2 * $halo - $bank_width}]
place_pair [lrange $payload 0 1] $bank0_x [expr {$core_y1 - $bank_height}] $bank_channel
place_pair [lrange $payload 2 3] $bank1_x [expr {$core_y1 - $bank_height}] $bank_channel
set payload_west  [expr {$bank0_x - $halo}]
set payload_south [expr {$core_y1 - $bank_height - $halo}]
if {$payload_west < $deskew_east} {
  utl::error FLW 4 [format "payload pairs reach %.1f um into the deskew pairs" [expr {$deskew_east - $payload_west}]]
}

foreach name [concat $deskew $payload] {
  [$block findInst $name] setPlacementStatus FIRM
}

# Rows stop 2 um short of every macro.
cut_rows -halo_width_x $halo -halo_width_y $halo

# ============================================================================
# Channel mouths
# ============================================================================

# Soft blockages keep the global placer from packing the open end of each
# channel, where its wires leave.
set mouth 4.0
set x0 [expr {$deskew_x + ($pair_width - $deskew_channel) / 2 + $halo}]
set x1 [expr {$x0 + $deskew_channel - 2 * $halo}]
set north_mouth [expr {$core_y1 - $deskew_height}]
set south_mouth [expr {$core_y0 + $deskew_height}]
create_blockage -region [list $x0 $north_mouth $x1 [expr {$north_mouth + $mouth}]] -soft
create_blockage -region [list $x0 [expr {$south_mouth - $mouth}] $x1 $south_mouth] -soft
foreach x [list $bank0_x $bank1_x] {
  set x0 [expr {$x + ($bank_width - $bank_channel) / 2 + $halo}]
  set x1 [expr {$x0 + $bank_channel - 2 * $halo}]
  set y0 [expr {$core_y1 - $bank_height}]
  create_blockage -region [list $x0 $y0 $x1 [expr {$y0 + $mouth}]] -soft
}

# ============================================================================
# Pins
# ============================================================================

proc ports_like {patterns} {
  set found {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return $found
}

# West, lane 0 northernmost, each lane in its own quarter
set quarter [expr {$core_height / 4}]
foreach lane {0 1 2 3} {
  set y1 [expr {$core_y1 - $lane * $quarter}]
  set y0 [expr {$y1 - $quarter}]
  set_io_pin_constraint -region left:$y0-$y1 \
    -pin_names [ports_like [list lane_clk$lane lane_rst_n$lane lane${lane}_*]]
}

# East, framer response data beside the payload pairs in the order of the
# macros' read pins. Bits b and b + 128 leave the two halves of a bank at
# one height, so they take neighbouring pins, and the read bus reaches the
# east strip without a crossing.
set read_pin_count 128
set data_pins {}
for {set bit 0} {$bit < 2 * $read_pin_count} {incr bit} {
  lappend data_pins [list [expr {2 * ($bit % $read_pin_count) + $bit / $read_pin_count}] $bit]
}
set data_pins [lsort -integer -index 0 $data_pins]

set track_layer [[ord::get_db_tech] findLayer $::env(IO_PLACER_H)]
lassign [[$block findTrackGrid $track_layer] getGridPatternY 0] track_origin track_count track_step
set data_pitch [expr {($core_y1 - $payload_south) / [llength $data_pins]}]
foreach entry $data_pins {
  lassign $entry rank bit
  set y [expr {$payload_south + ($rank + 0.5) * $data_pitch}]
  set y [expr {($track_origin + $track_step * round(($y * $dbu - $track_origin) / $track_step)) / double($dbu)}]
  place_pin -pin_name fr_rsp_data\[$bit\] -layer $::env(IO_PLACER_H) \
    -location [list $die_width $y] -pin_size {0.084 0.024} -force_to_die_boundary
}

# East, framer control, clock and reset below the payload pairs
set_io_pin_constraint -region right:[expr {$payload_south - 10}]-$payload_south \
  -pin_names [ports_like {fr_ready fr_req_* fr_rsp_valid fr_rsp_underflow core_clk core_rst_n}]

# South, AHB beside the south-west deskew pair
set south_width 30.0
set south_x1    [expr {$deskew_east + $south_width}]
set_io_pin_constraint -region bottom:$deskew_east-$south_x1 -pin_names [ports_like {ahb_* hclk}]

# North, test ports in the gap between the deskew and payload pairs
set_io_pin_constraint -region top:$deskew_east-$payload_west \
  -pin_names [ports_like {test_mode scan_en scan_in* scan_out*}]

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)

# ============================================================================
# Region checks
# ============================================================================

# Free row area inside a rectangle, in um2
proc row_area {x0 y0 x1 y1} {
  set total 0.0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set width  [expr {min([um [$box xMax]], $x1) - max([um [$box xMin]], $x0)}]
    set height [expr {min([um [$box yMax]], $y1) - max([um [$box yMin]], $y0)}]
    if {$width > 0 && $height > 0} {
      set total [expr {$total + $width * $height}]
    }
  }
  return $total
}

# The south region holds the hclk side beside its pins. The centre takes
# everything east of the middle band that the east strip leaves, the south
# east among it.
set south_top   [expr {$core_y0 + $deskew_height + $halo}]
set middle_x1   $payload_west
set east_x0     [expr {$core_x1 - $east_width}]
set east_y0     [expr {$payload_south - 10}]
set regions [dict create \
  lane   [row_area $core_x0 $core_y0 [expr {$core_x0 + $lane_width}] $core_y1] \
  middle [expr {[row_area [expr {$core_x0 + $lane_width}] $core_y0 $middle_x1 $core_y1] \
                - [row_area $deskew_east $core_y0 $south_x1 $south_top]}] \
  centre [expr {[row_area $middle_x1 $core_y0 $core_x1 $core_y1] \
                - [row_area $east_x0 $east_y0 $core_x1 $core_y1]}] \
  east   [row_area $east_x0 $east_y0 $core_x1 $core_y1] \
  south  [row_area $deskew_east $core_y0 $south_x1 $south_top]]

set unit_regions {
  g_lane*.u_lane_rx     lane
  g_lane*.u_oh_lock     middle
  g_deskew*             middle
  u_deskew_ctrl         middle
  u_cal_demux           middle
  u_xbar                middle
  g_client*             middle
  u_rate_adapt          centre
  u_transcoder          centre
  u_gearbox             centre
  u_payload_buf         centre
  u_framer_port         east
  u_ahb_slave           south
  u_reg_bridge          south
  u_core_regs           south
}

array set region_cells {lane 0.0 middle 0.0 centre 0.0 east 0.0 south 0.0}
foreach {unit area} [array get unit_area] {
  foreach {pattern region} $unit_regions {
    if {[string match $pattern $unit]} {
      set region_cells($region) [expr {$region_cells($region) + $area}]
      break
    }
  }
}

set failed 0
puts [format "%-8s %10s %10s %8s" region free_um2 cells_um2 density]
dict for {region free} $regions {
  set cells   $region_cells($region)
  set density [expr {$free > 0 ? 100 * $cells / $free : 100}]
  puts [format "%-8s %10.1f %10.1f %7.1f%%" $region $free $cells $density]
  if {$density > 70} {
    set failed 1
  }
}

# The exit is the clear height where the middle band meets the centre, up
# to the payload pairs' halo, above the south region where that reaches it.
set exit_floor [expr {$south_x1 >= $middle_x1 ? $south_top : $core_y0}]
set exit [expr {$payload_south - $exit_floor}]
puts [format "middle band exit east %.1f um" $exit]

if {$exit < 10} {
  utl::error FLW 2 [format "middle band exit east is %.1f um, under 10 um" $exit]
}
if {$failed} {
  utl::error FLW 3 "a region passes 70% cell density at floorplan"
}

write_db $build_dir/2_floorplan.odb
