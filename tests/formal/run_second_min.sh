#!/usr/bin/env bash
# SECOND_MIN mutant proof

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

work=build/formal/second_min
jobs=${FORMAL_JOBS:-3}
line=260
tasks=("$@")
[ ${#tasks[@]} -gt 0 ] || tasks=(survivor port bad_merge)

passed=0
failed=0

finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
  exit $?
}

# check tools and sources
for tool in yosys yosys-abc yosys-smtbmc sby yices-smt2; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool $tool"
    failed=$((failed + 1))
  fi
done
for file in rtl/skb_sram.sv rtl/skb_aligner.sv rtl/skb_ring.sv rtl/skb_framer.sv \
            tests/formal/second_min.sby tests/formal/second_min_miter.sv tests/formal/sram_any.sv \
            tests/formal/icg_latch.sv tests/formal/second_min_path.sv tests/formal/step_clock.v; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    failed=$((failed + 1))
  fi
done
[ "$failed" -eq 0 ] || finish
mkdir -p "$work"

# make one mutant copy
# Exactly the compare on the given line and the module name may change, so
# a moved line in the RTL stops the run instead of proving the wrong edit.
make_mutant() {
  local name=$1 compare=$2
  local copy=$work/$name.sv
  if ! sed -n "${line}p" rtl/skb_aligner.sv | grep -q 'assign sent_clear = state_q == SECOND_MIN;'; then
    echo "$name: line $line of rtl/skb_aligner.sv is not the sent_q clear"
    return 1
  fi
  sed -e "${line}s/state_q == SECOND_MIN/$compare/" \
      -e 's/^module skb_aligner (/module skb_aligner_second_min (/' \
      rtl/skb_aligner.sv > "$copy"
  local changed
  changed=$(diff rtl/skb_aligner.sv "$copy" | grep -c '^>')
  if [ "$changed" -ne 2 ]; then
    echo "$name: expected 2 changed lines in the copy, found $changed"
    return 1
  fi
  echo "$name: line $line reads '$(sed -n "${line}p" "$copy" | sed 's/^ *//')'"
}

# expected verdict of each task, and the assertion that must fail
expect() {
  case $1 in
    survivor) echo PASS ;;
    port) echo FAIL port_done_total ;;
    bad_merge) echo FAIL output_host_out_data ;;
    *) echo unknown ;;
  esac
}

for task in "${tasks[@]}"; do
  case $task in
    survivor | port) make_mutant survivor "state_q == 3'b000" ;;
    bad_merge) make_mutant bad_merge "state_q[1:0] == 2'b00" ;;
    *) echo "unknown task $task"; false ;;
  esac || { failed=$((failed + 1)); finish; }
done

# run the tasks
echo "running ${tasks[*]} with $jobs jobs"
( cd tests/formal && sby -f -j "$jobs" --prefix "$root/$work/run" second_min.sby "${tasks[@]}" ) 2>&1 \
  | tee "$work/sby.log" \
  | grep --line-buffered -E 'summary: +(Elapsed clock|successful|engine_0|failed|counterexample)|DONE'

# judge each task by its own status file
for task in "${tasks[@]}"; do
  status_file=$work/run_$task/status
  status=$( [ -f "$status_file" ] && cut -d' ' -f1 "$status_file" || echo MISSING )
  failing=$(grep -o 'failed assertion second_min_miter\.[a-z_]* .* step [0-9]*' "$work/run_$task/logfile.txt" 2>/dev/null \
            | sed 's/failed assertion second_min_miter\.\([a-z_]*\) .* step \([0-9]*\)/\1 at step \2/' | head -1)
  read -r wanted_status wanted_assert <<< "$(expect "$task")"
  found=$status
  [ "$status" = FAIL ] && found="FAIL ${failing%% at *}"
  wanted="$wanted_status${wanted_assert:+ $wanted_assert}"
  if [ "$found" = "$wanted" ]; then
    echo "$task: $status${failing:+ ($failing)} as expected"
    passed=$((passed + 1))
  else
    echo "$task: $status${failing:+ ($failing)}, expected $wanted"
    failed=$((failed + 1))
  fi
done

finish
