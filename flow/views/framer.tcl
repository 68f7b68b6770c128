# ----------------------------------------------------------------------------
# framer.tcl : framer-port slack of the model against the block
# ----------------------------------------------------------------------------

# VIEWS_SIDE=block times the database under the block's own constraints,
# VIEWS_SIDE=model times the timing model alone under the hand-off ones and
# compares the two. Both take one corner.
set side    $::env(VIEWS_SIDE)
set out_dir $::env(VIEWS_OUT)

# Worst setup and hold slack over the bits of each framer port, in ps
proc port_slacks {} {
  set slacks [dict create]
  foreach port [get_ports {fr_*}] {
    set name [regsub {\[\d+\]$} [get_full_name $port] ""]
    set through [expr {[sta::port_direction $port] eq "input" ? "-from" : "-to"}]
    foreach {check delay} {setup max hold min} {
      set ends [find_timing_paths $through $port -path_delay $delay -group_path_count 1]
      if {![llength $ends]} {
        utl::error FLW 220 "no $check path $through [get_full_name $port]"
      }
      set slack [expr {[[lindex $ends 0] slack] * 1e12}]
      if {![dict exists $slacks $name $check] || $slack < [dict get $slacks $name $check]} {
        dict set slacks $name $check $slack
      }
    }
  }
  return $slacks
}

if {$side eq "block"} {

  # ==========================================================================
  # Block database under its own constraints
  # ==========================================================================

  source flow/views/load.tcl
  read_constraints constraints/func.sdc
  read_parasitics
  set_propagated_clock [all_clocks]

  set output [open $out_dir/framer_block_$corner.txt w]
  puts $output [port_slacks]
  close $output

} else {

  # ==========================================================================
  # Timing model under the hand-off constraints
  # ==========================================================================

  source $::env(FLOW_VARS)
  source $::env(PLATFORM_TCL)
  set corner $::env(VIEWS_CORNER)
  source [file dirname [info script]]/../libraries.tcl
  set libraries [corner_libraries [expr {$corner eq "ss" ? "SLOW_LIB_FILES" : "FAST_LIB_FILES"}]]
  foreach lib [concat $libraries $out_dir/kavehlo_sar_$corner.lib] {
    read_liberty $lib
  }

  read_lef $::env(TECH_LEF)
  read_lef $out_dir/kavehlo_sar.lef

  exec tclsh flow/views/wrapper.tcl $out_dir/kavehlo_sar.lef 1 $out_dir/wrapper.v
  read_verilog $out_dir/wrapper.v
  link_design kavehlo_sar_wrapper
  read_sdc $out_dir/kavehlo_sar_func_$corner.sdc
  set_propagated_clock [all_clocks]

  set model [port_slacks]

  set input [open $out_dir/framer_block_$corner.txt]
  set block [read $input]
  close $input

  # ==========================================================================
  # Comparison
  # ==========================================================================

  set report [open $out_dir/framer_$corner.rpt w]
  puts $report "corner $corner, slack in ps, model minus block"
  puts $report ""
  puts $report [format "%-18s %9s %9s %7s   %9s %9s %7s" port setup_blk setup_mdl diff hold_blk hold_mdl diff]
  foreach name [lsort [dict keys $model]] {
    set line [format "%-18s" $name]
    foreach check {setup hold} {
      set theirs [dict get $block $name $check]
      set ours   [dict get $model $name $check]
      append line [format " %9.1f %9.1f %7.1f  " $theirs $ours [expr {$ours - $theirs}]]
    }
    puts $report [string trimright $line]
  }
  close $report
}
