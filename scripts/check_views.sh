#!/usr/bin/env bash
# Read-back of the hand-off views

set -u

for variable in CHECK_TOOL CHECK_VIEWS CHECK_WORK CHECK_CORNERS CHECK_LEFS; do
    if [ -z "${!variable:-}" ]; then
        echo "check_views: $variable is not set"
        exit 1
    fi
done
mkdir -p "$CHECK_WORK"
script="$(dirname "$0")/check_views.tcl"

# Judge one session by its exit code, its last word and its messages
# Reading a view or the SDC must print no warning; the timing checks that
# follow may, and are kept in the log.
passed=0
failed=0
for corner in $CHECK_CORNERS; do
    libs_variable="CHECK_LIBS_$corner"
    for mode in func shift; do
        for kind in netlist macro; do
            log="$CHECK_WORK/${corner}_${mode}_$kind.log"
            echo "check_views: $corner $mode $kind"
            CHECK_KIND=$kind CHECK_CORNER=$corner CHECK_MODE=$mode CHECK_LIBS="${!libs_variable:-}" \
                CHECK_SLACK_TABLE="$CHECK_VIEWS/scratch/${mode}_standalone.txt" \
                $CHECK_TOOL "$script" > "$log" 2>&1
            status=$?
            reading=$(sed -n "/^check_views: $corner $mode $kind: reading\$/,/^check_views: $corner $mode $kind: read\$/p" "$log" \
                | grep -E '^\[WARNING|^Warning' || true)
            errors=$(grep -E '^\[ERROR|^Error' "$log" || true)
            if [ $status -eq 0 ] && [ -z "$reading" ] && [ -z "$errors" ] \
                && grep -q "^check_views: $corner $mode $kind: pass\$" "$log"; then
                grep -E "^check_views: $corner $mode $kind: (read a block|static pins|.*slack)" "$log"
                passed=$((passed + 1))
            else
                echo "check_views: $corner $mode $kind failed (exit $status), from $log:"
                { echo "$reading"; echo "$errors"; } | grep . | head -n 10
                [ -n "$errors$reading" ] || tail -n 5 "$log"
                failed=$((failed + 1))
            fi
        done
    done
done

echo "check_views: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
