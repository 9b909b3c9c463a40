#!/usr/bin/env bash
# Plants one fault for each model check and expects that check to fail on it
set -u
make_command=$1
work=$2
rm -rf "$work"
mkdir -p "$work"
missed=0
planted=0

expect_failure() {
    local name=$1 check=$2
    shift 2
    planted=$((planted + 1))
    if $make_command --no-print-directory "$check" MODEL_BUILD="$work/build" "$@" > "$work/$name.log" 2>&1; then
        echo "  $name: $check passed on a planted fault"
        missed=$((missed + 1))
    elif ! grep -q "^$check: FAIL" "$work/$name.log"; then
        echo "  $name: $check stopped without its verdict, see $work/$name.log"
        missed=$((missed + 1))
    fi
}

# Tables edited by hand
sed "s/18'd101,/18'd102,/" rtl/core/echo_tables_pkg.sv > "$work/echo_tables_pkg.sv"
expect_failure table-package check-tables-current TABLES_PACKAGE="$work/echo_tables_pkg.sv"
sed "s/{-171, 1032, 65008, -333}/{-171, 1032, 65008, -334}/" model/src/echo_tables.hpp > "$work/echo_tables.hpp"
expect_failure table-header check-tables-current TABLES_HEADER="$work/echo_tables.hpp"

# A warning, and a DPI definition that only Verilator's prototypes can catch
sed 's/^ChirpEcho echo_chirp(const Scenario& scenario, const Chirp& chirp) {/&\n    int unused = 0;/' \
    model/src/echo.cpp > "$work/echo.cpp"
expect_failure build-warning check-model-build \
    MODEL_CHECK_SOURCES="model/src/tables.cpp $work/echo.cpp"
sed -e '/#include "rts_dpi.h"/d' -e 's/void rts_dpi_echo_begin(long long timestamp/void rts_dpi_echo_begin(int timestamp/' \
    model/src/rts_dpi.cpp > "$work/rts_dpi.cpp"
expect_failure dpi-prototype check-model-build MODEL_DPI_SOURCE="$work/rts_dpi.cpp"

# A case that does not parse, and one whose objects are all disabled
mkdir -p "$work/unreadable" "$work/silent"
cp tests/cases/*.scn tests/cases/*_frames.txt "$work/unreadable/"
cp tests/cases/*.scn tests/cases/*_frames.txt "$work/silent/"
sed -i 's/^rate_ratio .*/rate_ratio zz/' "$work/unreadable/wheels.scn"
expect_failure case-unreadable check-model-cases MODEL_CASES_DIR="$work/unreadable"
sed -i 's/^object \([0-7]\) 1 /object \1 0 /' "$work/silent/pedestrian.scn"
expect_failure case-silent check-model-cases MODEL_CASES_DIR="$work/silent"
expect_failure case-edited check-cases-current MODEL_CASES_DIR="$work/silent"

if [ "$missed" -eq 0 ]; then
    echo "check-model-faults: PASS ($planted planted faults, each caught by its check)"
else
    echo "check-model-faults: FAIL ($missed of $planted planted faults not caught)"
    exit 1
fi
