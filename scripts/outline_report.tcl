# ----------------------------------------------------------------------------
# outline_report.tcl : core and die outline and utilization
# ----------------------------------------------------------------------------

source [file dirname [info script]]/report_common.tcl

set build_dir $::env(BUILD_DIR)
set database  [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/6_final.odb"}]
set floorplan [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$build_dir/2_floorplan.odb"}]

set aspect_target      1.4
set aspect_tolerance   0.01
set starting_target    53.0
set starting_tolerance 1.0

read_db $database
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
report_line "database     [report_path $database]"
report_line "floorplan    [report_path $floorplan]"

# Cell area in um2, macros and tap cells counted, fill and decap left out
proc cell_area {block} {
  set dbu  [$block getDefUnits]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# ============================================================================
# Outline
# ============================================================================

report_line
report_line "Core and die of the block, in um."
report_line
report_line [format "%-6s %10s %10s %12s %8s" outline width height "area (um2)" aspect]
foreach {label box} [list core [$block getCoreArea] die [$block getDieArea]] {
  set width  [expr {double([$box dx]) / $dbu}]
  set height [expr {double([$box dy]) / $dbu}]
  report_line [format "%-6s %10.3f %10.3f %12.1f %8.3f" $label $width $height [expr {$width * $height}] [expr {$width / $height}]]
  dict set size $label [list $width $height]
}
lassign [dict get $size core] core_width core_height
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $aspect_target) > $aspect_tolerance} {
  report_miss [format "core aspect %.3f, target %.2f to %.2f" $aspect \
    [expr {$aspect_target - $aspect_tolerance}] [expr {$aspect_target + $aspect_tolerance}]]
}

# ============================================================================
# Utilization
# ============================================================================

if {![file exists $floorplan]} {
  report_miss "no floorplan database: $floorplan does not exist"
  report_end
}
set start [odb::dbDatabase_create]
odb::read_db $start $floorplan
set core_area [expr {$core_width * $core_height}]
set starting [expr {100.0 * [cell_area [[$start getChip] getBlock]] / $core_area}]
set final    [expr {100.0 * [cell_area $block] / $core_area}]

report_line
report_line "Cell area over core area, macros and tap cells counted, fill and decap left out."
report_line
report_line [format "%-22s %11s  %s" stage utilization "target (%)"]
report_line [format "%-22s %10.1f%%  %.1f to %.1f" "floorplan (starting)" $starting \
  [expr {$starting_target - $starting_tolerance}] [expr {$starting_target + $starting_tolerance}]]
report_line [format "%-22s %10.1f%%" "this database" $final]
if {abs($starting - $starting_target) > $starting_tolerance} {
  report_miss [format "starting utilization %.1f%%, target %.1f%% to %.1f%%" $starting \
    [expr {$starting_target - $starting_tolerance}] [expr {$starting_target + $starting_tolerance}]]
}

report_end
