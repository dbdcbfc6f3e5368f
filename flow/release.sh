#!/usr/bin/env bash
# Release build and checks of both levels
set -uo pipefail

root=${BUILD_ROOT:-build}
out=${RELEASE_OUT:-$root/release}
top_threads=${RELEASE_THREADS:-10}
partition_threads=${RELEASE_PARTITION_THREADS:-6}
signoff_levels=" ${RELEASE_SIGNOFF_LEVELS-rimu_ant rimu_axc} "
build=${RELEASE_BUILD:-0}
make="${MAKE:-make} --no-print-directory"
partition=$root/rimu_ant
top=$root/rimu_axc
rows=()
failures=0

check_threads=${RELEASE_CHECK_THREADS:-4}
rm -rf "$out/logs" "$out/rows"
mkdir -p "$out/logs" "$out/rows"
echo "release: build root $root, commit $(git rev-parse --short HEAD)," \
    "$top_threads threads at the top, $partition_threads at the partition" \
    "and $check_threads for the checks that run beside a build or a sign-off run"

# Every check in the order of the summary. Checks run in groups side by
# side, so each writes its row to a file of its own.
names=("build rimu_ant" "build rimu_axc" "fourstate" "scan rimu_ant"
    "targets rimu_ant" "clocks rimu_ant" "floorplan-targets rimu_ant" "signoff rimu_ant"
    "scan rimu_axc" "flat func ss" "flat func ff" "flat shift ss" "flat shift ff"
    "targets rimu_axc" "clocks rimu_axc" "floorplan-targets rimu_axc" "signoff rimu_axc")

# Record one verdict, print it and keep it for the summary
verdict() {
    printf '%-5s %-26s %s\n' "$1" "$2" "$3" > "$out/rows/${2// /_}.row"
    echo "release: $1 $2: $3"
}

# Run one check into its log. It passes only on a zero exit status with its
# pass line in the log; the row then gives the last verdict line.
check() {
    local name=$1 pass=$2 verdicts=$3
    shift 3
    local log=$out/logs/${name// /_}.log
    echo "release: running $name"
    echo "command: $*" > "$log"
    "$@" >> "$log" 2>&1
    local status=$?
    local line
    line=$(tail -n +2 "$log" | grep -E "$verdicts" | tail -n 1)
    if [ $status -eq 0 ] && tail -n +2 "$log" | grep -qE "$pass"; then
        verdict PASS "$name" "$line"
    elif [ -n "$line" ]; then
        verdict FAIL "$name" "$line (exit status $status)"
    else
        line=$(tail -n +2 "$log" | grep -E '^\[ERROR|^Error' | tail -n 1)
        verdict FAIL "$name" "no verdict line, exit status $status${line:+, after: $line}"
    fi
}

# Point the top's scripts at the partition of this build root
top_views="PARTITION_BUILD=$partition BLOCK_LEFS=$partition/views/rimu_ant.lef
    BLOCK_LIBS_SS=$partition/views/rimu_ant_ss.lib BLOCK_LIBS_FF=$partition/views/rimu_ant_ff.lib"

# Each group of checks of one level
partition_checks() {
    local threads=$1
    check "scan rimu_ant" '^scan: PASS' '^scan: (PASS|FAIL)' \
        env NETLIST="$partition/6_final.v" WORK="$out/scan_rimu_ant" bash tests/scan/run.sh rimu_ant
    # Area, clock and floorplan targets of the final layout
    for target in targets clocks floorplan-targets; do
        check "$target rimu_ant" '^PASS: (area|clock|floorplan) targets' '^(PASS|FAIL):' \
            $make LEVEL=rimu_ant BUILD_ROOT="$root" THREADS=$check_threads PARTITION_BUILD=$partition \
            TARGETS_STAGE=6_final $target
    done
    whole_signoff rimu_ant "$threads"
}

top_checks() {
    check "scan rimu_axc" '^scan: PASS' '^scan: (PASS|FAIL)' \
        env NETLIST="$top/6_final.v" PARTITION_NETLIST="$partition/6_final.v" WORK="$out/scan_rimu_axc" \
        bash tests/scan/run.sh rimu_axc
    # Flat timing of the top in both modes at SS and FF
    for mode in func shift; do
        for corner in ss ff; do
            check "flat $mode $corner" '^PASS: flat timing' '^(PASS|FAIL):' \
                $make LEVEL=rimu_axc BUILD_ROOT="$root" THREADS="$check_threads" $top_views flat \
                MODE=$mode CORNER=$corner FLAT_TOP_NETLIST="$top/6_final.v" FLAT_PARTITION_NETLIST="$partition/6_final.v" \
                FLAT_TOP_SPEF="$top/6_final.spef" FLAT_PARTITION_SPEF="$partition/6_final.spef" \
                FLAT_REPORT="$top/reports/flat_${mode}_$corner.rpt"
        done
    done
    for target in targets clocks floorplan-targets; do
        check "$target rimu_axc" '^PASS: (area|clock|floorplan) targets' '^(PASS|FAIL):' \
            $make LEVEL=rimu_axc BUILD_ROOT="$root" THREADS=$check_threads $top_views \
            TARGETS_STAGE=6_final $target
    done
}

# Whole sign-off run of one level; each records its figures in
# runs/signoff.csv
whole_signoff() {
    local level=$1 threads=$2
    if [[ "$signoff_levels" != *" $level "* ]]; then
        verdict FAIL "signoff $level" "not run (RELEASE_SIGNOFF_LEVELS=${signoff_levels# })"
    elif [ "$root" != build ]; then
        verdict FAIL "signoff $level" "not run: signoff/$level.toml reads build/$level, not $root/$level"
    else
        check "signoff $level" '^SIGNOFF PASS' '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' \
            signoff run signoff/$level.toml -j "$threads" --record --out build/signoff/$level
    fi
}

# The four-state simulation reads the RTL alone and runs beside the builds
check "fourstate" '^FOURSTATE PASS' 'FOURSTATE (PASS|FAIL)' \
    env BUILD="$PWD/$out/fourstate" bash tests/fourstate/run.sh &
fourstate_job=$!

# Build the partition with its views, then the top on them while the
# partition's checks run. The sign-off configurations read build/, so the
# release is built only there.
if [ "$build" = 1 ] && [ "$root" != build ]; then
    verdict FAIL "build rimu_ant" "the sign-off configurations read build/, not $root"
    verdict FAIL "build rimu_axc" "the sign-off configurations read build/, not $root"
    partition_checks $check_threads &
    partition_job=$!
elif [ "$build" = 1 ]; then
    check "build rimu_ant" '^release-build: PASS' 'release-build|Error|ERROR' bash -c \
        "$make LEVEL=rimu_ant THREADS=$partition_threads gds views &&
         test -s $partition/6_final.gds && test -s $partition/views/rimu_ant_ff.lib &&
         echo 'release-build: PASS rimu_ant 6_final.gds and views written'"
    partition_checks $check_threads &
    partition_job=$!
    check "build rimu_axc" '^release-build: PASS' 'release-build|Error|ERROR' bash -c \
        "$make LEVEL=rimu_axc THREADS=$top_threads gds &&
         test -s $top/6_final.gds &&
         echo 'release-build: PASS rimu_axc 6_final.gds written'"
else
    partition_checks $partition_threads &
    partition_job=$!
fi

# The top's levels check reads the partition's sign-off report, so the top's
# sign-off run starts once the partition's checks end; the top's own checks
# run beside it
wait $partition_job
whole_signoff rimu_axc $top_threads &
top_signoff_job=$!
top_checks
wait $top_signoff_job
wait $fourstate_job

# Summary
{
    echo "Release checks, build root $root, commit $(git rev-parse --short HEAD)"
    failures=0
    for name in "${names[@]}"; do
        row=$out/rows/${name// /_}.row
        if [ "$build" != 1 ] && [[ "$name" == build* ]]; then
            continue
        elif [ -s "$row" ]; then
            cat "$row"
            grep -q '^PASS' "$row" || failures=$((failures + 1))
        else
            printf '%-5s %-26s %s\n' FAIL "$name" "no verdict: the check did not end"
            failures=$((failures + 1))
        fi
    done
    if [ $failures -eq 0 ]; then
        echo "release: PASS, every check passed"
    else
        echo "release: FAIL, $failures checks failed or did not end"
    fi
    [ $failures -eq 0 ]
} | tee "$out/summary.txt"
exit "${PIPESTATUS[0]}"
