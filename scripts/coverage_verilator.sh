#!/usr/bin/env bash
# Verilator with line coverage, placed first on PATH by the coverage run
#
# A --binary build gets --coverage-line, and its program is replaced by a
# script that gives every run its own data file in COVERAGE_DATA. The unit
# testbenches' runners start their programs from the repository root, so
# without this each run would overwrite the one coverage.dat there.
# Build parallelism is held at COVERAGE_BUILD_JOBS because the machine is shared.
set -u
real=${COVERAGE_VERILATOR:?COVERAGE_VERILATOR must name the real verilator}
data=${COVERAGE_DATA:?COVERAGE_DATA must name the coverage data folder}
jobs=${COVERAGE_BUILD_JOBS:-1}
label=${COVERAGE_LABEL:-run}

binary=0
mdir=obj_dir
output=
top=
prefix=
arguments=()
while [ $# -gt 0 ]; do
    case $1 in
        --binary) binary=1; arguments+=("$1") ;;
        -j|--build-jobs)
            arguments+=("$1" "$jobs")
            case ${2:-} in [0-9]*) shift ;; esac ;;
        -Mdir|--Mdir) mdir=$2; arguments+=("$1" "$2"); shift ;;
        -o) output=$2; arguments+=("$1" "$2"); shift ;;
        --top-module|--top) top=$2; arguments+=("$1" "$2"); shift ;;
        --prefix) prefix=$2; arguments+=("$1" "$2"); shift ;;
        *) arguments+=("$1") ;;
    esac
    shift
done

if [ $binary -eq 0 ]; then
    exec "$real" "${arguments[@]}"
fi

"$real" --coverage-line "${arguments[@]}" || exit $?

# The program's name follows Verilator's own defaults
name=${output:-${prefix:-V$top}}
case $name in
    /*) program=$name ;;
    *) program=$mdir/$name ;;
esac
if [ -z "$top$output$prefix" ] || [ ! -x "$program" ]; then
    echo "coverage_verilator: cannot find the program that was built ($program)" >&2
    exit 1
fi
program=$(cd "$(dirname "$program")" && pwd)/$(basename "$program")
data=$(mkdir -p "$data" && cd "$data" && pwd)
mv "$program" "$program.instrumented"
# Verilator writes no data, and the run fails, if the folder is missing
cat > "$program" <<EOF
#!/bin/sh
mkdir -p "$data" || exit 1
exec "$program.instrumented" "\$@" +verilator+coverage+file+$data/$label.$(basename "$program").\$\$.\$(date +%s%N).dat
EOF
chmod +x "$program"
