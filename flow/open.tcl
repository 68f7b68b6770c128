# ----------------------------------------------------------------------------
# open.tcl : libraries, database and constraints for a stage
# ----------------------------------------------------------------------------

# Settings as ORFS resolved them from config.mk
source $::env(FLOW_VARS)
source $::env(PLATFORM_TCL)

set build_dir $::env(BUILD_DIR)

# Corners
source flow/libraries.tcl
define_corners slow fast
foreach lib [corner_libraries SLOW_LIB_FILES] {
  read_liberty -corner slow $lib
}
foreach lib [corner_libraries FAST_LIB_FILES] {
  read_liberty -corner fast $lib
}

# Design
read_db $build_dir/$input

# A name in the constraints that matches nothing stops the stage, because
# an exception given an empty list can widen to a whole clock.
if {![info exists sdc_file]} {
  set sdc_file $::env(SDC_FUNC)
}
utl::teeStringBegin
read_sdc $sdc_file
set sdc_messages [utl::teeStringEnd]
if {[regexp {\[WARNING STA-\d+\][^\n]* not found} $sdc_messages unmatched]} {
  utl::error FLW 20 "constraints name an object that does not exist: $unmatched"
}

# Bridge buses, flow bound
# The bus report holds each bridge bus to 120 ps of bit spread, and the
# fastest bits take about 110 ps (read data) and 190 ps (address and write
# data) at SS. Only the flow times these bounds, so that repair sizes a slow
# bit, which the 640 ps bound of the constraints never shows it.
if {$sdc_file eq $::env(SDC_FUNC)} {
  set_max_delay 220 -ignore_clock_latency -from [get_cells {u_reg_bridge/read_hold*}] \
    -to [get_pins {u_reg_bridge/br_rdata*/D}]
  set_max_delay 290 -ignore_clock_latency -from [get_cells {u_reg_bridge/hold_*}] \
    -to [get_pins {u_reg_bridge/access_write*/D u_reg_bridge/reg_addr*/D u_reg_bridge/reg_wdata*/D}]

  # Framer outputs, flow margin
  # Each output's gate drives the wire to its port buffer, which extraction
  # finds about 12 ps slower at SS than global route estimates it. The flow
  # alone asks 25 ps more of the outputs, so that repair sizes that gate.
  set_output_delay -clock core_clk -max 649 \
    [get_ports {fr_ready fr_rsp_valid fr_rsp_underflow fr_rsp_data*}]
}

source $::env(SET_RC_TCL)

# Supplies of every cell, also of those that later stages add
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground

set_dont_use $::env(DONT_USE_CELLS)
