#!/usr/bin/env bash
# A call of the top's make builds nothing of the partition again, whether
# it starts from a shell or from a recipe of the partition's make, whose
# settings make exports (make signoff, whose default level is the
# partition, starts the release script from such a recipe). The check runs
# make -n on a copy of the flow and a stand-in partition build of empty
# files dated in stage order, and fails when the partition's stage stamps
# change or when a stage of the partition would run. The one partition
# command allowed is the copy of its GDS among the views.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD:-$root/build/level_env}
: "${FLOW_HOME:?FLOW_HOME must point at the flow}"
rm -rf "$work"
mkdir -p "$work/copy/build"
cp -r "$root/Makefile" "$root/flow" "$root/constraints" "$root/rtl" "$root/designs" "$work/copy/"
cd "$work/copy"
# Date the copy's files before any stamp or output below, as a checkout
# that is older than its build
find . -type f -exec touch -d '2000-01-01 00:00:00' {} +

# Stamp the partition's stages as its own make does, dated long ago
make -n --no-print-directory LEVEL=rimu_ant gds views > "$work/partition_dry.log" 2>&1
part=build/rimu_ant
touch -d '2001-01-01 00:00:00' "$part"/stamps/*
# Its outputs, each a minute after the one before
base=$(date -d '2002-01-01 00:00:00' +%s)
minute=0
for file in 1_synth.v 2_floorplan.odb 3_pdn.odb 4_1_global_place.odb 4_place.odb 5_1_cts.odb \
    5_2_global_route.odb 5_3_route.odb 5_4_repair.odb 6_final.odb 6_final.def 6_final.v 6_final.gds \
    views/rimu_ant.lef views/rimu_ant_ss.lib views/rimu_ant_tt.lib views/rimu_ant_ff.lib; do
    mkdir -p "$(dirname "$part/$file")"
    : > "$part/$file"
    minute=$((minute + 1))
    touch -d "@$((base + 60 * minute))" "$part/$file"
done
cp -rp "$part/stamps" "$work/stamps_before"

failures=0
# Judge one dry run of the top's build: the partition's stamps as before
# and no partition command but the copy of its GDS
judge() {
    local name=$1 log=$2
    local changed commands
    changed=$(diff -rq "$work/stamps_before" "$part/stamps" || true)
    commands=$(grep -E '(openroad|yosys|klayout|python3).*build/rimu_ant/' "$log" || true)
    if [ -n "$changed" ] || [ -n "$commands" ]; then
        echo "FAIL  $name: the partition would be built again"
        [ -z "$changed" ] || echo "$changed" | sed 's/^/      stamp: /'
        [ -z "$commands" ] || echo "$commands" | cut -c 1-160 | sed 's/^/      command: /'
        failures=$((failures + 1))
    elif ! grep -q "^cp build/rimu_ant/6_final.gds build/rimu_ant/views/rimu_ant.gds" "$log"; then
        echo "FAIL  $name: the dry run does not show the views call of the partition's make"
        failures=$((failures + 1))
    else
        echo "PASS  $name: only the partition's GDS is copied among its views"
    fi
    rm -rf "$part/stamps"
    cp -rp "$work/stamps_before" "$part/stamps"
}

# The top's build called from a shell
make -n --no-print-directory LEVEL=rimu_axc THREADS=2 gds > "$work/top_shell.log" 2>&1
judge "top build from a shell" "$work/top_shell.log"

# The same call from a recipe of the partition's make, whose exported
# settings it inherits
make --no-print-directory LEVEL=rimu_ant \
    --eval 'level-env-probe: ; $(MAKE) -n --no-print-directory LEVEL=rimu_axc THREADS=2 gds' \
    level-env-probe > "$work/top_recipe.log" 2>&1
judge "top build from a recipe of the partition's make" "$work/top_recipe.log"

if [ $failures -eq 0 ]; then
    echo "LEVEL ENV PASS"
else
    echo "LEVEL ENV FAIL: $failures of 2 calls would build the partition again"
    exit 1
fi
