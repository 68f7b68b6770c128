# ----------------------------------------------------------------------------
# slvt_share.tcl : share of SLVT cells among the instances
# ----------------------------------------------------------------------------

source [file dirname [info script]]/report_common.tcl

set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$::env(BUILD_DIR)/6_final.odb"}]
set limit [report_limit slvt 32.0]

read_db $database
report_line "database     [report_path $database]"

# ============================================================================
# Count by threshold flavour
# ============================================================================

# Macros, tap cells, fill and decap are not counted, because they carry no
# logic and the share would follow the fill rather than the design.
array set count {L 0 R 0 SL 0 other 0}
set left_out 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr left_out
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    incr count($flavour)
  } else {
    incr count(other)
  }
}
set total [expr {$count(L) + $count(R) + $count(SL) + $count(other)}]
if {!$total} {
  report_miss "no counted instance in $database"
  report_end
}

report_line
report_line "Instances by threshold flavour. Macros, tap cells, fill and decap ($left_out"
report_line "instances) are left out."
report_line
report_line [format "%-8s %8s %7s" flavour count share]
foreach {flavour label} {L LVT R RVT SL SLVT other other} {
  report_line [format "%-8s %8d %6.1f%%" $label $count($flavour) [expr {100.0 * $count($flavour) / $total}]]
}
report_line [format "%-8s %8d" total $total]

set share [expr {100.0 * $count(SL) / $total}]
report_line
report_line [format "SLVT share %.1f%%, limit %s%%" $share $limit]
if {$share > $limit} {
  report_miss [format "SLVT share %.1f%%, limit %s%%" $share $limit]
}

report_end
