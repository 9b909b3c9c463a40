#!/usr/bin/env bash
# Each protocol test against a copy of the design carrying the fault it was written for.
# PLANT_LIST names a file of plants in the same form to run instead of these, and
# PLANT_CHECK the check's name in the verdicts.
set -u
build=$1
flags=$2
shift 2
jobs=${PLANT_JOBS:-${CHECK_CORES:-4}}
check=${PLANT_CHECK:-check-tb-protocol-plants}
mkdir -p "$build"
sources=$(make -s --no-print-directory top-sources | sed -n 's/^CHIP_SOURCES = //p')
[ -n "$sources" ] || { echo "$check: FAIL, no source list"; exit 1; }

# fault | test that must fail | file | sed expression
plants=(
    "short_reset|report_across_core_reset|rtl/top/clock_reset.sv|s/DOMAIN_RESET_CYCLES = 64/DOMAIN_RESET_CYCLES = 4/"
    "grant_in_adc_reset|report_across_adc_reset|rtl/core/frame_sequencer.sv|s/ \&\& !adc_in_reset \&\& !adc_reset_seen//g"
    "grant_kept_open|grant_after_adc_reset|rtl/core/frame_sequencer.sv|s/if (adc_reset_end_event \&\& capture_granted) begin/if (1'b0) begin/"
    "crossing_not_reset|grant_in_flight_sdram_reset|rtl/core/frame_sequencer.sv|s/grant_rst_n <= !sdram_in_reset;/grant_rst_n <= 1'b1;/"
    "capture_keeps_grant|sdram_reset_clears|rtl/io/adc_capture.sv|/end else if (link_reset) begin/{n;s/have_buffer <= 1'b0;/have_buffer <= have_buffer;/}"
    "held_echo_freed|replay_holds_echo|rtl/core/frame_sequencer.sv|s/if (newest_valid \&\& !(replay_valid \&\& replay_index == newest_index)) begin/if (newest_valid) begin/"
    "ask_before_echo|protocol_grant_point|rtl/core/frame_sequencer.sv|s/ask_event = !sdram_reset_event \&\& !echo_report_event \&\& /ask_event = !sdram_reset_event \&\& /"
    "grant_wait_kept|core_reset_while_asking|rtl/io/replay_reader.sv|/GRANT_WAIT: begin/,/end else/s/if (core_in_reset) begin/if (1'b0) begin/"
    "echo_kept|sdram_reset_clears|rtl/core/frame_sequencer.sv|/if (sdram_reset_event) begin/,/^      end/s/newest_valid <= 1'b0;/newest_valid <= newest_valid;/"
    "numbers_fall|sdram_reset_clears|rtl/core/frame_sequencer.sv|s/frame_counter <= frame_counter + 1'b1;/frame_counter <= frame_counter - 1'b1;/"
)
if [ -n "${PLANT_LIST:-}" ]; then
    [ -f "$PLANT_LIST" ] || { echo "$check: FAIL, no plant list $PLANT_LIST"; exit 1; }
    mapfile -t plants < <(grep -v '^#' "$PLANT_LIST" | grep -v '^$')
fi

run_plant() {
    local fault test file expression dir planted
    IFS='|' read -r fault test file expression <<< "$1"
    dir=$build/$fault
    mkdir -p "$dir"
    planted=$dir/$(basename "$file")
    sed "$expression" "$file" > "$planted"
    if cmp -s "$file" "$planted"; then
        echo "FAIL $fault: it did not apply to $file"
        return 1
    fi
    # one compile job a build, because the builds themselves run side by side
    if ! make --no-print-directory tb-chip BUILD="$dir" TB_BUILD_JOBS=1 CHIP_SOURCES="${sources/$file/$planted}" \
        > "$dir/make.log" 2>&1; then
        echo "FAIL $fault: build, see $dir/make.log"
        return 1
    fi
    # shellcheck disable=SC2086
    "$dir/tb/rtl_chip/Vtb_top" $flags +TEST="$test" > "$dir/run.log" 2>&1
    if grep -q "^FAIL $test" "$dir/run.log"; then
        echo "PASS $fault: $test caught it: $(grep -m1 ERROR "$dir/run.log" | cut -c1-140)"
    else
        echo "FAIL $fault: $test did not catch it"
        return 1
    fi
}
export -f run_plant
export build flags sources

# the faults named on the command line, or all
selected=()
for plant in "${plants[@]}"; do
    if [ $# -eq 0 ] || [[ " $* " == *" ${plant%%|*} "* ]]; then selected+=("$plant"); fi
done
[ ${#selected[@]} -gt 0 ] || { echo "$check: FAIL, no fault named $*"; exit 1; }

printf '%s\n' "${selected[@]}" | xargs -d '\n' -P "$jobs" -I{} bash -c 'run_plant "$1"' _ {} > "$build/verdicts.txt"
cat "$build/verdicts.txt"
passed=$(grep -c '^PASS' "$build/verdicts.txt")
failed=$((${#selected[@]} - passed))
echo "$passed passed, $failed failed"
if [ "$failed" -eq 0 ]; then
    echo "$check: PASS (each fault caught by its test)"
else
    echo "$check: FAIL ($failed faults not caught)"
    exit 1
fi
