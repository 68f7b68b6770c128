#!/bin/sh
# ----------------------------------------------------------------------------
# seq_libs_cases.sh : flow/seq_libs.py on libraries that it must refuse
# ----------------------------------------------------------------------------
# A clock gate without the conditioned fall arc, a library without clock
# gates, and no sequential library at all must each stop the script; a
# well-formed gate must pass with its condition taken out.
set -u
dir=build/cases/seq_libs
rm -rf $dir
mkdir -p $dir
status=0

cat > $dir/good_SEQ_FF.lib <<'LIB'
library (good) {
  cell (ICGx1_TEST) {
    pin (GCLK) {
      timing () {
        related_pin : "CLK";
        timing_type : combinational_fall;
        when : "(ENA) + (!ENA * SE)";
      }
      internal_power () {
        when : "(ENA) + (!ENA * SE)";
      }
    }
  }
}
LIB
grep -v 'when : "(ENA) + (!ENA \* SE)";' $dir/good_SEQ_FF.lib > $dir/nocondition_SEQ_FF.lib
sed 's/ICGx1_TEST/DFFx1_TEST/' $dir/good_SEQ_FF.lib > $dir/nogate_SEQ_FF.lib
cp $dir/good_SEQ_FF.lib $dir/good_OTHER_FF.lib

expect_fail() {
  if python3 flow/seq_libs.py $dir/out "$@" > $dir/log 2>&1; then
    echo "FAIL  seq_libs.py accepted $*"; status=1
  else
    echo "PASS  seq_libs.py refused $*: $(tail -n 1 $dir/log)"
  fi
}
expect_fail $dir/nocondition_SEQ_FF.lib
expect_fail $dir/nogate_SEQ_FF.lib
expect_fail $dir/good_OTHER_FF.lib

if python3 flow/seq_libs.py $dir/out $dir/good_SEQ_FF.lib > $dir/log 2>&1 \
   && [ "$(grep -c 'when : "(ENA) + (!ENA \* SE)";' $dir/out/good_SEQ_FF.lib)" = 1 ]; then
  echo "PASS  seq_libs.py took out the fall arc condition and kept the power condition"
else
  echo "FAIL  seq_libs.py on a well-formed gate: $(tail -n 1 $dir/log)"; status=1
fi
exit $status
