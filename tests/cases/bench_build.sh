#!/bin/sh
# ----------------------------------------------------------------------------
# bench_build.sh : quick build of the bench for the case runs
# ----------------------------------------------------------------------------

# Run from the repository root as bench_build.sh DIR TESTBENCH [CLIENTS]. It
# writes DIR/obj/bench and DIR/build.log, with CI_JOBS jobs (all cores if
# unset). Without CLIENTS the design keeps its default NUM_CLIENTS of 4.
# With it, the bench is built from DIR/bench.sv, a copy of TESTBENCH whose
# design instance takes NUM_CLIENTS from the bench's DUT_CLIENTS parameter,
# which the build sets. The committed bench overrides no parameter of the
# design, as the sign-off's design check requires.
# The build is at -O0, or at the level in BENCH_OPT (-Os is the level of the
# long-run bench, Verilator's own). Verilator puts the
# testbench's initial process into one function of about 11 MB, which gcc
# takes about three minutes to compile at -Os or -O1, while each case run
# takes seconds.
set -e
dir=$1
bench=$2
clients=$3
opt=${BENCH_OPT:--O0}
mkdir -p $dir
rm -f $dir/obj/bench

params=
if [ -n "$clients" ]; then
  params="-GDUT_CLIENTS=$clients"
  sed 's/^  kavehlo_sar dut ($/  kavehlo_sar #(.NUM_CLIENTS (DUT_CLIENTS)) dut (/' $bench > $dir/bench.sv
  if ! grep -q 'NUM_CLIENTS (DUT_CLIENTS)) dut' $dir/bench.sv; then
    echo "bench_build.sh: no design instance 'kavehlo_sar dut (' in $bench" >&2
    exit 1
  fi
  bench=$dir/bench.sv
fi
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
verilator --binary --timing --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -j ${CI_JOBS:-$(nproc)} \
  -MAKEFLAGS "OPT_FAST=$opt OPT_GLOBAL=$opt" $params \
  --top-module kavehlo_sar_tb -Mdir $dir/obj -o bench \
  rtl/macros/*.sv tb/cells/ICGx1_ASAP7_75t_R.sv $files \
  model/kavehlo_sar_model.sv $bench > $dir/build.log 2>&1
