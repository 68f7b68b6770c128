# ----------------------------------------------------------------------------
# pdn.tcl : power grid from the rails to the M9 block pins
# ----------------------------------------------------------------------------

set input 2_floorplan.odb
source flow/open.tcl

# ============================================================================
# Supply nets
# ============================================================================

global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513

# Mesh
# M8 and M9 carry no signals, so their pitch costs no routing. At a 21.6 um
# pitch the east strip beyond the last VDD strap (16 um) held the worst
# static drop of the block, 2.42% at its clock leaf buffers (sign-off run
# of record h, ir check), against at most 1.67% elsewhere; a 10.8 um pitch
# brings every cell within about 6 um of an M9 strap of each rail.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 10.8 -offset 4.0 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# pdngen's default cut arrays break V6 and V8 spacing on ASAP7, so these
# two connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Macro grid
# ============================================================================

# The SRAMs carry their supply on M4 rails across the whole macro. The core
# grid's M5 straps pass over them and take vias down to those rails.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram_256x128} \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ============================================================================
# Checks
# ============================================================================

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/3_pdn.odb
