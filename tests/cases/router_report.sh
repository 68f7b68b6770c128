#!/bin/bash
# ----------------------------------------------------------------------------
# router_report.sh : router reports that flow/router_report.tcl must reject
# ----------------------------------------------------------------------------

# Run from the repository root. router_drc.rpt holds the first two
# entries of the report that the ECO route of runs 2026-12-26-m left (587
# violations). The check must stop on it, on a missing report and on a
# report it cannot read, and must pass an empty one.
set -uo pipefail
work=build/router_cases
rm -rf $work
mkdir -p $work
failed=0
: > $work/empty.rpt
echo 'unexpected line' > $work/garbled.rpt

# run NAME REPORT: the check on REPORT, its output in NAME.log
run() {
  printf 'source flow/router_report.tcl\ncheck_router_report %s\n' "$2" > $work/$1.tcl
  openroad -no_splash -exit $work/$1.tcl > $work/$1.log 2>&1
}

# expect NAME PATTERN REPORT: the check must fail and say PATTERN
expect() {
  if run "$1" "$3"; then
    echo "FAIL $1: the check passed"
    failed=1
  elif ! grep -qE "$2" $work/$1.log; then
    echo "FAIL $1: the check failed without '$2'"
    tail -5 $work/$1.log
    failed=1
  else
    echo "ok   $1: $(grep -m1 -E "$2" $work/$1.log)"
  fi
}

expect violations 'FLW-0091.*2 violations' tests/cases/router_drc.rpt
expect missing    'FLW-0092'                $work/missing.rpt
expect garbled    'FLW-0093'                $work/garbled.rpt
if run clean $work/empty.rpt && grep -q 'no violation' $work/clean.log; then
  echo "ok   clean: $(grep -m1 'no violation' $work/clean.log)"
else
  echo "FAIL clean: the check did not pass an empty report"
  tail -5 $work/clean.log
  failed=1
fi
exit $failed
