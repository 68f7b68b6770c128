# ----------------------------------------------------------------------------
# route_rc.tcl : signal layer capacitance for setup at global route
# ----------------------------------------------------------------------------

# Measured on the routed release block of runs 2026-12-27-o (make
# rc-correlation). Over nets of 20 um or more mostly on one layer, OpenRCX
# found 0.889, 0.983, 1.020, 0.996, 1.083 and 1.238 times the platform's
# capacitance per um on M2 to M7, and less resistance than the estimate
# counts, so resistance stays as the platform gives it. The per-net ratio
# still spreads to 1.18 to 1.25 at the 90th percentile, and the endpoints
# that repair leaves nearest to zero sit in that tail: with the layer
# factors alone global route read them 21.7 ps better than extraction on
# average. With 10% more on every layer, its worst setup slack was
# -10.7 ps against -11.2 ps extracted, and the mean error at the 125
# endpoints within 20 ps of failing +3.2 ps. Hold is timed without this,
# because more capacitance only adds hold slack.

#            layer    capacitance (fF/um)
set layer_capacitance {
  M2 0.1805
  M3 0.1665
  M4 0.2125
  M5 0.1880
  M6 0.2098
  M7 0.2002
}
# set_layer_rc without -resistance sets it to zero, so the platform's value
# (ohm/m here, kohm/um in the command) is given again.
set tech [ord::get_db_tech]
dict for {layer capacitance} $layer_capacitance {
  set resistance [expr {1e-9 * [est::layer_resistance [$tech findLayer $layer] slow]}]
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
