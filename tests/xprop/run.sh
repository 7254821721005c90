#!/usr/bin/env bash
# Four-state reset test

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${XPROP_WORK:-$root/build/own_checks/xprop}
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram_model=${SRAM_MODEL:-$root/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv}

usage() {
  cat <<EOF
usage: $0 [-r FILE]... [-w CYCLES] [rtl | NETLIST.v]...
  -r FILE    use FILE in place of the RTL file of the same name
  -w CYCLES  length of the checked window in core_clk cycles (4000)
Without a design, the RTL of rtl/files.f is simulated.
EOF
  exit 2
}

fail() {
  echo "xprop: $*" >&2
  echo "XPROP FAIL"
  exit 1
}

replacements=()
window=4000
while getopts "r:w:h" option; do
  case $option in
    r) replacements+=("$(realpath "$OPTARG")") ;;
    w) window=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
designs=("$@")
[ ${#designs[@]} -gt 0 ] || designs=(rtl)

# simulator command from the environment or the make include
sim=${XPROP_SIM:-}
if [ -z "$sim" ]; then
  sim=$(make -s --no-print-directory -C "$root" -f tools/own_checks.mk own-print-XPROP_SIM) \
    || fail "cannot read XPROP_SIM from tools/own_checks.mk"
fi
[ -n "$sim" ] || fail "XPROP_SIM is empty"

# inputs of every run
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram_model" "$root/rtl/files.f" \
            "$root/tests/xprop/xprop_tb.sv"; do
  [ -f "$file" ] || fail "missing $file"
done
for file in "${replacements[@]}"; do
  [ -f "$file" ] || fail "missing replacement $file"
done

write_file_list() {
  local design=$1 list=$2
  {
    echo "+define+FUNCTIONAL"
    echo "+define+UNIT_DELAY="
    [ -z "${CORE_PERIOD_NS:-}" ] || echo "+define+XPROP_CORE_PERIOD=$CORE_PERIOD_NS"
    echo "$cells/primitives.v"
    echo "$cells/sky130_fd_sc_hd.v"
    echo "$sram_model"
    if [ "$design" = rtl ]; then
      local used=0 source replacement name
      while read -r source; do
        source=${source%%#*}
        [ -n "${source// /}" ] || continue
        name=$(basename "$source")
        replacement=""
        for file in "${replacements[@]}"; do
          [ "$(basename "$file")" = "$name" ] && replacement=$file
        done
        if [ -n "$replacement" ]; then
          echo "$replacement"
          used=$((used + 1))
        else
          echo "$root/$source"
        fi
      done < "$root/rtl/files.f"
      [ "$used" -eq ${#replacements[@]} ] || return 1
    else
      realpath "$design"
    fi
    echo "$root/tests/xprop/xprop_tb.sv"
  } > "$list"
}

failures=0
for design in "${designs[@]}"; do
  if [ "$design" = rtl ]; then
    name=rtl
  else
    [ -f "$design" ] || fail "missing netlist $design"
    name=$(basename "$design" .v)
  fi
  run_dir=$work/$name
  mkdir -p "$run_dir"
  log=$run_dir/sim.log

  # compile and run
  write_file_list "$design" "$run_dir/files.f" || fail "a replacement matches no file of rtl/files.f"
  echo "xprop: $name, window of $window cycles, log in $log"
  set +e
  (cd "$run_dir" && $sim "$run_dir/files.f" "+window=$window") 2>&1 | tee "$log" \
    | grep --line-buffered -v -E ': warning: '
  status=${PIPESTATUS[0]}
  set -e

  # judge by the exit code and the bench's last word
  verdict=$(grep -E '^XPROP (PASS|FAIL)$' "$log" | tail -n 1 || true)
  if [ "$status" -eq 0 ] && [ "$verdict" = "XPROP PASS" ]; then
    echo "xprop: $name passed"
  else
    echo "xprop: $name failed (exit code $status, ${verdict:-no verdict})"
    failures=$((failures + 1))
  fi
done

if [ "$failures" -eq 0 ]; then
  echo "XPROP PASS"
else
  echo "XPROP FAIL"
  exit 1
fi
