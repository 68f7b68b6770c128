#!/bin/sh
# ----------------------------------------------------------------------------
# bench_bad_inputs.sh : bench runs that must fail
# ----------------------------------------------------------------------------

# Run from the repository root. BINARY names a bench already built from
# tb/kavehlo_sar_tb.sv, in place of a build of its own.
set -e
work=${WORK_DIR:-build/tb/bad_inputs}
mkdir -p $work

# Bench build
if [ -z "$BINARY" ]; then
  sh tests/cases/bench_build.sh $work tb/kavehlo_sar_tb.sv
  BINARY=$work/obj/bench
fi

# A core clock slower than the lanes breaks the elastic buffer premise
$BINARY +test=workload +period_ns=1.5 > $work/slow_core.log 2>&1 || true
if grep -q 'not above the core period' $work/slow_core.log; then
  echo "PASS slow core clock fails the lane rate assertion"
else
  echo "FAIL slow core clock not caught"
  exit 1
fi

# A framer 2% slow in large_client fills the large client past its high
# threshold, so idles are deleted and its stream is carried below the rate
# at which it was sent
$BINARY +test=large_client +verilator+seed+1 +lane_ppm=98.7 +core_ppm=-20000 +run_us=20 \
  > $work/slow_framer.log 2>&1 || true
if grep -q 'client streams carried at .* below' $work/slow_framer.log &&
   grep -q 'deleted while read at its share' $work/slow_framer.log; then
  echo "PASS slow framer fails the group rate check of large_client"
else
  echo "FAIL slow framer not caught by large_client"
  exit 1
fi

# make long-runs on the same bench, with a run name that the bench does not
# know, so the run ends in BENCH FAIL
if ${MAKE:-make} --no-print-directory long-runs LONG_DIR=$work LONG_BENCH=$BINARY LONG_RUNS=no_such_run \
     > $work/long_runs.log 2>&1; then
  echo "FAIL long-runs passed a run that failed"
  exit 1
fi
if grep -q '^FAIL  no_such_run' $work/long_runs.log; then
  echo "PASS long-runs fails a run that does not end in BENCH PASS"
else
  echo "FAIL long-runs did not report the failed run"
  exit 1
fi

# Insertion allowed at any level breaks the premise of the accumulator's
# room arithmetic (pop of three only at a level of INSERT_LIMIT + 3 or less).
# The bench is copied with a force on the picker's insertion enables.
sed 's|^endmodule|  initial force dut.u_rate_adapt.insert_enable = '"'"'1;\nendmodule|' \
  tb/kavehlo_sar_tb.sv > $work/forced_insert_tb.sv
grep -q 'force dut.u_rate_adapt.insert_enable' $work/forced_insert_tb.sv
sh tests/cases/bench_build.sh $work/forced $work/forced_insert_tb.sv || {
  echo "FAIL forced-insertion bench does not build"; exit 1; }
$work/forced/obj/bench +test=single_client > $work/forced_insert.log 2>&1 || true
if grep -q 'client_acc.sv.*Assertion failed\|Assertion failed.*client_acc' $work/forced_insert.log; then
  echo "PASS insertion at any level fails the accumulator room assertion"
else
  echo "FAIL insertion at any level not caught"
  exit 1
fi
