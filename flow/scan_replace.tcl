# ----------------------------------------------------------------------------
# scan_replace.tcl : scan flops in place of plain flops, then taps
# ----------------------------------------------------------------------------

set input 3_pdn.odb
source flow/open.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# ============================================================================
# Scan flops
# ============================================================================

# OpenROAD's scan_replace fails on ASAP7, so the swap is done in the
# database. Every DFFHQN becomes the SDFHx1 of its own threshold flavour.
# SDFHx1 has only QN as well, so the function is unchanged. The
# asynchronous reset_sync stages (DFFASRHQN) have no scan twin and stay.
# The instance keeps its name, so the constraints still find it.
#
# The framer output registers get SDFHx4, which drives the scan neighbour
# and the shift gate about 25 ps faster than SDFHx1. Their outputs are
# timed against the core_clk pin, and the chip reads them through a timing
# model that is about 14 ps slower than the block.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set strong  0

foreach inst [$block getInsts] {
  set old [$inst getMaster]
  if {![regexp {^DFFHQNx[0-9]_ASAP7_75t_(\w+)$} [$old getName] -> flavour]} {
    continue
  }
  set size 1
  if {[regexp {^u_framer_port/(rsp_|ready)} [$inst getName]]} {
    set size 4
    incr strong
  }
  set new [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $new $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped, $strong of them SDFHx4"

# ============================================================================
# Taps
# ============================================================================

tapcell \
  -distance       25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x   2 \
  -halo_width_y   2

global_connect

write_db $build_dir/3_scan.odb
