#!/usr/bin/env bash
# Run testbench tests in parallel, one verdict line each; fail if any fails
set -u
binary=$1
logs=$2
jobs=$3
flags=$4
shift 4
mkdir -p "$logs"

run_one() {
    local test=$1
    local log=$logs/$test.log
    local start=$SECONDS
    # shellcheck disable=SC2086
    "$binary" $flags +TEST="$test" > "$log" 2>&1
    local code=$?
    local seconds=$((SECONDS - start))
    if [ $code -eq 0 ] && grep -q "^PASS $test\$" "$log"; then
        echo "PASS $test ($seconds s, $(grep -m1 'summary:' "$log" | sed 's/.*summary: //'))"
    else
        echo "FAIL $test ($seconds s, exit $code): $(grep -m1 -E 'ERROR|FAIL|Error' "$log" | cut -c1-160)"
        return 1
    fi
}
export -f run_one
export logs binary flags

if [ $# -eq 0 ]; then
    echo "no tests given"
    exit 1
fi
# Each call keeps its own verdict file, because the check list runs single tests
# of one build side by side in the same log folder
verdicts=$(mktemp "$logs/verdicts.XXXXXX")
printf '%s\n' "$@" | xargs -P "$jobs" -I{} bash -c 'run_one {}' > "$verdicts"
status=0
cat "$verdicts"
passed=$(grep -c '^PASS' "$verdicts")
failed=$(grep -c '^FAIL' "$verdicts")
rm -f "$verdicts"
missing=$(( $# - passed - failed ))
[ "$failed" -eq 0 ] && [ "$missing" -eq 0 ] || status=1
echo "$passed passed, $((failed + missing)) failed"
exit $status
