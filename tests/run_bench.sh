#!/usr/bin/env bash
# Kowloon-SKB testbench runs

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${BENCH_BUILD:-build/bench}
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$build"

runs=(
  "+test=workload"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=random +seed=3"
  "+test=resets"
  "+test=dead"
  "+test=dead_race"
  "+test=time"
  "+test=commands"
  "+test=gaps"
  "+test=overrate"
  "+test=overflow_again"
  "+test=power_up"
  "+test=response_stall"
  "+test=fast_return"
)
period="+period_ns=12"

passed=0
failed=0

# check inputs
for file in rtl/files.f models/sky130_sram_2kbyte_1rw1r_32x512_8.sv \
            "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
            tb/skb_ref_model.sv tb/kowloon_skb_tb.sv tb/skb_cdc_fifo_tb.sv tb/skb_scan_gates_tb.sv; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
if ! command -v verilator >/dev/null; then
  echo "verilator not found"
  echo "0 passed, 1 failed"
  exit 1
fi

common=(--binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN
        --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= -CFLAGS -O2)

# build the top-level bench
echo "building kowloon_skb_tb"
if ! verilator "${common[@]}" --top-module kowloon_skb_tb -Mdir "$build/top" -o kowloon_skb_tb \
     "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
     models/sky130_sram_2kbyte_1rw1r_32x512_8.sv -f rtl/files.f \
     tb/skb_ref_model.sv tb/kowloon_skb_tb.sv > "$build/top.build.log" 2>&1; then
  tail -n 30 "$build/top.build.log"
  echo "build of kowloon_skb_tb failed"
  echo "0 passed, 1 failed"
  exit 1
fi

# build the FIFO depth bench
echo "building skb_cdc_fifo_tb"
fifo_built=1
if ! verilator "${common[@]}" --top-module skb_cdc_fifo_tb -Mdir "$build/fifo" -o skb_cdc_fifo_tb \
     "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" -f rtl/files.f \
     tb/skb_cdc_fifo_tb.sv > "$build/fifo.build.log" 2>&1; then
  tail -n 30 "$build/fifo.build.log"
  echo "build of skb_cdc_fifo_tb failed"
  fifo_built=0
fi

# build the clock gate bench
echo "building skb_scan_gates_tb"
scan_built=1
if ! verilator "${common[@]}" --top-module skb_scan_gates_tb -Mdir "$build/scan" -o skb_scan_gates_tb \
     "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
     models/sky130_sram_2kbyte_1rw1r_32x512_8.sv -f rtl/files.f \
     tb/skb_scan_gates_tb.sv > "$build/scan.build.log" 2>&1; then
  tail -n 30 "$build/scan.build.log"
  echo "build of skb_scan_gates_tb failed"
  scan_built=0
fi

# Judge one log: the last line before the simulator's own closing notes (lines
# starting with "- ") must be BENCH PASS, with no BENCH FAIL and no error.
judge() {
  local log=$1 status=$2
  [ "$status" -eq 0 ] || return 1
  grep -q "BENCH FAIL" "$log" && return 1
  grep -q "%Error" "$log" && return 1
  [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] || return 1
  return 0
}

run_one() {
  local name=$1 binary=$2; shift 2
  local log="$build/$name.log"
  local start=$SECONDS
  echo "run $name: $*"
  timeout 300 "$binary" "$@" > "$log" 2>&1
  local status=$?
  if judge "$log" "$status"; then
    passed=$((passed + 1))
    echo "  pass in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "  FAIL in $((SECONDS - start)) s (exit $status), log $log"
    grep -m 8 -E "CHECK FAILED|BENCH FAIL|%Error" "$log" | sed 's/^/    /'
  fi
  grep "^FIGURE" "$log" | sed 's/^/  /'
}

# every bench run
total_start=$SECONDS
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/^+test=//; s/ +/,/g')
  # shellcheck disable=SC2086
  run_one "$name" "$build/top/kowloon_skb_tb" $args $period
done
echo "bench runs took $((SECONDS - total_start)) s"

if [ "$fifo_built" -eq 1 ]; then
  run_one "fifo_depths" "$build/fifo/skb_cdc_fifo_tb"
else
  failed=$((failed + 1))
fi

if [ "$scan_built" -eq 1 ]; then
  run_one "scan_gates" "$build/scan/skb_scan_gates_tb"
else
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
