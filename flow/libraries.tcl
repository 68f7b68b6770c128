# ----------------------------------------------------------------------------
# libraries.tcl : the Liberty files of a corner as the flow reads them
# ----------------------------------------------------------------------------

# The sequential libraries come from run-time copies in the build folder
# (flow/seq_libs.py, made by make), whose clock gates pass the clock when
# ENA or SE is held at 1, as the sign-off run times them. Every other
# file is the platform's own. A missing copy stops the session.
proc corner_libraries {variable} {
  set files {}
  foreach lib $::env($variable) {
    set name [file tail $lib]
    if {[string match *_SEQ_* $name]} {
      set lib $::env(BUILD_DIR)/lib/[regsub {\.gz$} $name {}]
      if {![file exists $lib]} {
        utl::error FLW 21 "run-time library $lib missing: make writes it from the platform's $name"
      }
    }
    lappend files $lib
  }
  return $files
}
