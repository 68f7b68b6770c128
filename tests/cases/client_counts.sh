#!/bin/sh
# ----------------------------------------------------------------------------
# client_counts.sh : large_client runs on benches of several client counts
# ----------------------------------------------------------------------------

# Run from the repository root as client_counts.sh DIR RUN... Each RUN is one
# argument, "NAME BINARY PLUSARGS...", and writes DIR/NAME.log. The runs go
# CLIENT_JOBS at a time (all cores if unset), and their verdicts are printed
# together once every run has ended, so that the output stays in one piece
# under make -j. A run passes when its last line before Verilator's own
# report is BENCH PASS and no line reports a failure. The script fails when
# any run failed, after all of them ran.
dir=$1
shift
mkdir -p $dir
rm -f $dir/*.verdict

for run in "$@"; do
  printf '%s\n' "$run"
done | xargs -P ${CLIENT_JOBS:-$(nproc)} -L 1 sh -c '
  name=$1
  binary=$2
  shift 2
  log=$0/$name.log
  start=$(date +%s)
  $binary "$@" > $log 2>&1
  seconds=$(( $(date +%s) - start ))
  last=$(grep -v "^- " $log | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" $log; then
    echo "PASS  $name ($seconds s)" > $0/$name.verdict
  else
    first=$(grep -m 1 "BENCH FAIL\|%Error\|Assertion failed" $log)
    echo "FAIL  $name ($seconds s): ${first:-$last}" > $0/$name.verdict
  fi' $dir

status=0
for run in "$@"; do
  name=${run%% *}
  if [ -f $dir/$name.verdict ]; then
    cat $dir/$name.verdict
    grep -q '^PASS' $dir/$name.verdict || status=1
  else
    echo "FAIL  $name: no verdict"
    status=1
  fi
done
exit $status
