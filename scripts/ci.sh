#!/bin/bash
# runs every CI step, keeps going past a failure, and ends on one summary line
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${NUM_THREADS:-8}"
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
    local name=$1
    local start=$SECONDS
    if make --no-print-directory "$name" NUM_THREADS="$threads" > "$out/$name.log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)"
        passed=$((passed + 1))
    else
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $out/$name.log:"
        tail -n 25 "$out/$name.log" | sed 's/^/  /'
        failed=$((failed + 1))
        failures+=("$name")
    fi
}

# the current design is layout revision 3, the frozen RTL with the patches in eco/
step rev3-src

# the bench, coverage and mutants run beside the flow, on cores of their own
( step rev3-ci-function > "$out/function.summary" ) &
function_job=$!

step ci-tests
step rev3-ci-netlist
step rev3-ci-flow
step rev3-ci-floorplan
step rev3-ci-early

wait "$function_job"
cat "$out/function.summary"
if grep -q '^PASS rev3-ci-function' "$out/function.summary"; then
    passed=$((passed + 1))
else
    failed=$((failed + 1))
    failures+=(rev3-ci-function)
fi

grep -h -E '^(PASS|FAIL|figures|SIGNOFF)' "$out/rev3-ci-function.log" "$out/rev3-ci-early.log" 2>/dev/null | sed 's/^/  /'
[ "$failed" -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
