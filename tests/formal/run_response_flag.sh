#!/usr/bin/env bash
# Framer read-response flag proof

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

work=${FORMAL_BUILD:-build/formal}/response_flag
jobs=${FORMAL_JOBS:-2}
tasks=("$@")
[ ${#tasks[@]} -gt 0 ] || tasks=(meaning drawn)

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
for file in rtl/skb_framer.sv tests/formal/response_flag.sby tests/formal/response_flag.sv \
            tests/formal/icg_latch.sv; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    failed=$((failed + 1))
  fi
done
[ "$failed" -eq 0 ] || finish
mkdir -p "$work"
work=$(cd "$work" && pwd -P)

# make the drawn mutant
# The flag takes 1 in every cycle in which the output register does not load.
# The load is found by its text, and the copy must differ in exactly the
# two added lines and the module name.
copy=$work/skb_framer_response_flag.sv
line=$(grep -n '^      out_response_q <= beat_response;$' rtl/skb_framer.sv | cut -d: -f1)
if [ "$(echo "$line" | wc -w)" -ne 1 ] || [ "$(sed -n "$((line + 1))p" rtl/skb_framer.sv)" != "    end" ]; then
  echo "drawn: no single load of out_response_q in rtl/skb_framer.sv"
  failed=$((failed + 1))
  finish
fi
sed -e "$((line + 1))s/^    end\$/    end else begin\n      out_response_q <= 1'b1;\n    end/" \
    -e 's/^module skb_framer (/module skb_framer_response_flag (/' \
    rtl/skb_framer.sv > "$copy"
changed=$(diff rtl/skb_framer.sv "$copy" | grep -c '^>')
if [ "$changed" -ne 3 ]; then
  echo "drawn: expected 3 changed lines in the copy, found $changed"
  failed=$((failed + 1))
  finish
fi
echo "drawn: line $((line + 1)) of rtl/skb_framer.sv now holds the flag at 1 when the register does not load"

# write the job with this checkout's paths
sed -e "s#@ROOT@#$root#g" -e "s#@WORK@#$work#g" tests/formal/response_flag.sby > "$work/response_flag.sby"

# run the tasks
echo "running ${tasks[*]} with $jobs jobs"
sby -f -j "$jobs" --prefix "$work/run" "$work/response_flag.sby" "${tasks[@]}" > "$work/sby.log" 2>&1
grep -E 'summary: (successful|engine_0|failed|counterexample)|DONE' "$work/sby.log"

# expected verdict of each task, and the assertion that must fail
expect() {
  case $1 in
    meaning) echo PASS ;;
    drawn) echo FAIL flag_holds_response ;;
    *) echo unknown ;;
  esac
}

# judge each task by its own status file
for task in "${tasks[@]}"; do
  status_file=$work/run_$task/status
  status=$( [ -f "$status_file" ] && cut -d' ' -f1 "$status_file" || echo MISSING )
  failing=$(grep -o 'failed assertion response_flag\.[a-z_]* .* step [0-9]*' "$work/run_$task/logfile.txt" 2>/dev/null \
            | sed 's/failed assertion response_flag\.\([a-z_]*\) .* step \([0-9]*\)/\1 at step \2/' | head -1)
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
