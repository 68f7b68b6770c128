# ----------------------------------------------------------------------------
# route_detail.tcl : detailed route and antenna check
# ----------------------------------------------------------------------------

set input 7_grt.odb
set ::clock_tree_built 1
source flow/open.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set_propagated_clock [all_clocks]

detailed_route \
  -output_drc $build_dir/reports/route_drc.rpt \
  -droute_end_iter 64 \
  -or_seed 1 \
  -drc_report_iter_step 5 \
  -verbose 1

# Diodes where the routed wires still break the antenna rule, then a
# second pass of the router over the changed nets
if {[repair_antennas -ratio_margin 10]} {
  detailed_route \
    -output_drc $build_dir/reports/route_drc.rpt \
    -droute_end_iter 64 \
    -or_seed 1 \
    -verbose 1
}
check_antennas -report_file $build_dir/reports/antennas.rpt

if {![design_is_routed]} {
  utl::error FLW 80 "the design has unrouted nets"
}

report_design_area
global_connect
write_db $build_dir/7_route.odb
