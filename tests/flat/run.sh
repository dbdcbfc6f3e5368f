#!/usr/bin/env bash
# Gated pair timing with the kit's and the mended clock gate Liberty
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/flat_gates}
: "${FLOW_HOME:?FLOW_HOME must point at the flow}"
mkdir -p "$build"
cd "$root"

# Run the check on the kit's Liberty, where it must find the gated register
# untimed, so that a check that cannot see the fault does not pass
echo "gated pair, kit Liberty: the check must fail"
if GATE_LIBERTY=kit BUILD="$build" sta -no_init -no_splash -exit tests/flat/gated_pair.tcl > "$build/kit.log" 2>&1; then
    cat "$build/kit.log"
    echo "FLAT GATES FAIL: the check passed with the kit's clock gate Liberty"
    exit 1
fi
if ! grep -q "^FAIL  gated_reg/D: no path" "$build/kit.log"; then
    cat "$build/kit.log"
    echo "FLAT GATES FAIL: the check failed on the kit's Liberty for another reason"
    exit 1
fi
grep "^FAIL" "$build/kit.log"

# Run it on the mended copies
echo "gated pair, mended Liberty: the check must pass"
if ! GATE_LIBERTY=mended BUILD="$build" sta -no_init -no_splash -exit tests/flat/gated_pair.tcl > "$build/mended.log" 2>&1; then
    cat "$build/mended.log"
    echo "FLAT GATES FAIL: the gated pair is not timed with the mended Liberty"
    exit 1
fi
grep -v "^Reading" "$build/mended.log"
echo "FLAT GATES PASS"
