#!/bin/sh
# ----------------------------------------------------------------------------
# framer_rule.sh : gathered framer reads against the request rule
# ----------------------------------------------------------------------------

# Run from the repository root. BENCH and WORK may name another testbench
# file and build folder, and BINARY a bench already built from BENCH.
set -e
bench=${BENCH:-tb/kavehlo_sar_tb.sv}
work=${WORK:-build/tb/framer_rule}
calendar=1002222022322222112232222202220032122223
mkdir -p $work

if ! grep -q 'check_request_rule' $bench; then
  echo "FAIL $bench has no request rule check"
  exit 1
fi

# Bench build
if [ -z "$BINARY" ]; then
  sh tests/cases/bench_build.sh $work $bench || {
    echo "FAIL bench does not build"; exit 1; }
  BINARY=$work/obj/bench
fi

# Reads gathered to 8 words of credit with a slack of 12 lost blocks on this
# calendar, and must now fail the rule check
$BINARY +test=write_queue +calendar=$calendar +gather=8 +slack=12 \
  > $work/gathered.log 2>&1 || true
if grep -q 'Assertion failed.*strayed' $work/gathered.log; then
  echo "PASS gathered reads fail the request rule assertion"
else
  echo "FAIL gathered reads not caught"
  exit 1
fi

# Inside the rule the same calendar loses nothing
$BINARY +test=write_queue +calendar=$calendar > $work/inside.log 2>&1 || true
if grep -v '^- ' $work/inside.log | tail -n 1 | grep -q '^BENCH PASS' &&
   ! grep -q '%Error\|BENCH FAIL' $work/inside.log; then
  echo "PASS gathered reads inside the rule lose nothing"
else
  echo "FAIL gathered reads inside the rule"
  exit 1
fi
