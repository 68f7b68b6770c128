# ----------------------------------------------------------------------------
# final.tcl : filler and final views of the routed block
# ----------------------------------------------------------------------------

set input 7_route.odb
source flow/open.tcl

set block [ord::get_db_block]
set failed {}

# ============================================================================
# Filler
# ============================================================================

# Only the plain fillers go in after routing. The decap cells carry M1
# shapes of their own, which can break spacing to wires already routed.
set fillers [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
filler_placement $fillers
global_connect

# ============================================================================
# Placement
# ============================================================================

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  lappend failed "$unplaced instances unplaced"
}

if {[catch {check_placement -verbose} message]} {
  lappend failed "check_placement: $message"
}

# Rows are legal after check_placement, so any site that no cell covers
# shows up as row width left over.
set row_width 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr row_width [$box dx]
}
set cell_width 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr cell_width [[$inst getMaster] getWidth]
  }
}
if {$cell_width != $row_width} {
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  lappend failed "[expr {($row_width - $cell_width) / $site_width}] row sites not filled"
}

# ============================================================================
# Supplies
# ============================================================================

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  lappend failed "$unconnected supply pins unconnected"
}

foreach failure $failed {
  puts "FAIL $failure"
}
if {[llength $failed]} {
  utl::error FLW 70 "[llength $failed] final check(s) failed"
}

# ============================================================================
# Names
# ============================================================================

# A Verilog reader refuses a wire and a cell of one name, as the tree stage
# once made them. Such nets take a suffix here, which changes no connection
# and no shape.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new ${name}_net
    if {[$block findNet $new] ne "NULL"} {
      utl::error FLW 71 "net $name cannot be renamed, $new exists"
    }
    $net rename $new
    incr renamed
  }
}
puts "nets renamed apart from cells: $renamed"

# ============================================================================
# Views
# ============================================================================

report_design_area
puts "filler instances: [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] FILLER*]]"

write_db  $build_dir/6_final.odb
write_def $build_dir/6_final.def

# Taps and fillers have no function and stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build_dir/6_final.v
