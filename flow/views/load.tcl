# ----------------------------------------------------------------------------
# load.tcl : one corner, the block database and its parasitics
# ----------------------------------------------------------------------------

source $::env(FLOW_VARS)
source $::env(PLATFORM_TCL)

set corner   $::env(VIEWS_CORNER)
set database $::env(VIEWS_DB)
set spef     $::env(VIEWS_SPEF)

# A session holds one corner only. With two, write_timing_model gives the
# fast view the slow clock-to-output.
# The sequential libraries are the run-time copies that the stages read
# (flow/libraries.tcl): with the platform's own, no register behind a
# clock gate is timed in shift mode, and the mean clock arrival moves.
source [file dirname [info script]]/../libraries.tcl
switch -- $corner {
  ss      { set libraries [corner_libraries SLOW_LIB_FILES] }
  ff      { set libraries [corner_libraries FAST_LIB_FILES] }
  default { utl::error FLW 200 "VIEWS_CORNER must be ss or ff, not '$corner'" }
}
foreach lib $libraries {
  read_liberty $lib
}

read_db $database

# A name that matches nothing stops the session, because a budget or an
# exception given an empty list would silently go missing.
proc read_constraints {file} {
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  if {[regexp {\[WARNING STA-\d+\][^\n]* not found} $messages unmatched]} {
    utl::error FLW 201 "$file names an object that does not exist: $unmatched"
  }
}

# The extracted SPEF is read after the constraints, because a load set
# later is timed wrongly until the parasitics are read again. An empty
# VIEWS_SPEF estimates wires from placement, for work on an unrouted
# database only.
proc read_parasitics {} {
  global spef
  if {$spef eq ""} {
    source $::env(SET_RC_TCL)
    estimate_parasitics -placement
    puts "note: parasitics estimated from placement, no SPEF given"
  } elseif {![file exists $spef]} {
    utl::error FLW 202 "SPEF $spef does not exist"
  } else {
    read_spef $spef
  }
}
