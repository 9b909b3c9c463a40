#!/usr/bin/env bash
# The trace, host, counter, set-up, gating and register tests on a bad input each: every
# run must fail with the error that its planted input targets
set -u
binary=$1
logs=$2
flags=$3
jobs=${4:-3}
mkdir -p "$logs"
[ -x "$binary" ] || { echo "check-tb-test-plants: FAIL, no testbench binary $binary"; exit 1; }

# name | test | plusarg | error the run must report
plants=(
    "setup_word|setup_ports|+PLANT_SETUP_WORD|ERROR DAC set-up word 1 is"
    "setup_timing|setup_ports|+PLANT_SETUP_TIMING|ERROR dac spi: "
    "stale_byte|usb_stale_answer|+PLANT_STALE_BYTE|stray bytes reached the host"
    "overrun_count|error_counters|+PLANT_COUNTERS|ERROR CAPTURE_OVERRUNS is"
    "underrun_count|stream_underrun|+PLANT_COUNTERS|ERROR STREAM_UNDERRUNS is"
    "trace_pretrigger|trace_readout|+PLANT_TRACE|ADC word"
    "trace_echo_latency|trace_readout|+PLANT_ECHO_LATENCY|DAC word"
    "gating_enable|clock_gating|+PLANT_GATING|ERROR clock gating: lane 0 of a disabled object ran"
    "register_range|register_rules|+PLANT_REGISTER_RANGE|ERROR register rules: 0x07 went from"
    "setup_clear|register_rules|+PLANT_SETUP_CLEAR|answered status 0x05, expected 0x00"
)

run_plant() {
    local name test plusarg pattern log
    IFS='|' read -r name test plusarg pattern <<< "$1"
    log=$logs/$name.log
    # shellcheck disable=SC2086
    "$binary" $flags +TEST="$test" "$plusarg" > "$log" 2>&1
    if grep -q "^FAIL $test" "$log" && grep -q -- "$pattern" "$log"; then
        echo "PASS $name: $test fails on $plusarg ($(grep -m1 -- "$pattern" "$log" | cut -c1-110))"
    else
        echo "FAIL $name: $test did not fail on $plusarg with \"$pattern\""
        return 1
    fi
}
export -f run_plant
export logs binary flags

printf '%s\n' "${plants[@]}" | xargs -P "$jobs" -I{} bash -c 'run_plant "{}"' > "$logs/verdicts.txt"
cat "$logs/verdicts.txt"
failed=$(grep -c '^FAIL' "$logs/verdicts.txt")
passed=$(grep -c '^PASS' "$logs/verdicts.txt")
echo "check-tb-test-plants: $passed caught, $((${#plants[@]} - passed)) missed"
[ "$failed" -eq 0 ] && [ "$passed" -eq "${#plants[@]}" ]
