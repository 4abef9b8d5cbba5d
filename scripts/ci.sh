#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

config=signoff/owasco_btb.toml
cores=${CI_CORES:-$(nproc)}
placed=build/flow/place/owasco_btb.def
logs=build/ci
mkdir -p "$logs"

# CI_MUTANTS=0 leaves coverage and mutants out of a quick local run
function_checks=lock,design,bench
if [ "${CI_MUTANTS:-1}" = 1 ]; then
    function_checks+=,coverage,mutants
fi

passed=0
failed=0
declare -A outcome

# STEP RUNNER
step() {
    local name=$1
    shift
    local log=$logs/$name.log
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" >"$log" 2>&1 </dev/null; then
        passed=$((passed + 1))
        outcome[$name]=pass
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        outcome[$name]=fail
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/    /'
    fi
}

# A sign-off run counts as passed only with exit 0 and a closing verdict that leaves nothing failed.
signoff_run() {
    local printed
    printed=$(mktemp)
    signoff run "$config" -j "$cores" "$@" | tee "$printed"
    local status=${PIPESTATUS[0]}
    local verdict
    verdict=$(grep '^SIGNOFF ' "$printed" | tail -n 1)
    rm -f "$printed"
    case $verdict in
        "SIGNOFF PASS"*|"SIGNOFF PARTIAL"*|"SIGNOFF OPEN"*) return "$status" ;;
    esac
    echo "no passing verdict (last: ${verdict:-none})"
    return 1
}

# The early run needs the DEF of a placement that passed in this run, not an older one.
early() {
    if [ "${outcome[place]}" != pass ] || [ ! -s "$placed" ]; then
        echo "placement did not pass in this run, so there is no placed DEF to judge"
        return 1
    fi
    signoff_run --early "$placed" --out build/signoff/ci_early
}

# FUNCTION
step function signoff_run --only "$function_checks" --out build/signoff/ci_function

# ECO REVISION: BENCH ON THE PATCHED RTL
# Each change alone and both in order, since the stale-expansion change must
# be able to ship without the write slot.
eco_function() {
    local variant=$1
    shift
    local config=signoff/owasco_btb_eco.toml
    make eco-source ECO_VARIANT="$variant" ECO_CHANGES="$*" &&
        signoff_run -D variant="$variant" --only design,bench --out "build/signoff/ci_${variant}_function"
}
step eco_function eco_function eco write_slot stale_expansions
step write_slot_function eco_function write_slot write_slot
step stale_expansions_function eco_function stale_expansions stale_expansions

# FLOW THROUGH GLOBAL PLACEMENT
step place make "${CI_PLACE_TARGET:-ci-place}"

# EQUIVALENCE OF THE PLACED NETLIST
step equiv make "${CI_EQUIV_TARGET:-equiv}"

# EARLY SIGN-OFF ON THE PLACED DEF
step early early

# NET-FUNCTION SEARCH AID FOR LATE CHANGES
# Its known answers on the write slot, on the synthesized netlist.
step net_functions make check-net-functions

# FLOORPLAN AND SCAN TARGETS
step floorplan make "${CI_FLOORPLAN_TARGET:-check-floorplan}"

# SPARE CELLS
# The spares of the placed base at their recorded masters and places, and
# the checks of spares and chain balance failing on their bad inputs.
spares() {
    make check-spares LAYOUT="$placed" || return 1
    local case line
    for case in tests/cases/spares/bad_*; do
        line=$(make -s check-spares LAYOUT="$placed" CASE="$case" | tail -n 1)
        echo "$case: $line"
        [[ $line == "FAIL check-spares "* && $line != *"cannot run"* ]] || return 1
    done
    line=$(make -s check-floorplan CASE=tests/cases/floorplan/unbalanced_chains.tcl | grep '^FAIL scan_balance')
    echo "unbalanced chains: ${line:-no scan_balance failure}"
    [ -n "$line" ]
}
step spares spares

# METAL-ONLY CHANGE
# The layer, digest and net checks on small layouts of their own, good and
# bad.
step metal_checks python3 tests/metal_checks.py

# COMPACT DERIVATIVE
# Its own layout of the same netlist through global placement, its early
# sign-off on that DEF, and its floorplan and scan targets.
compact_placed=build/compact/place/owasco_btb.def
compact_early() {
    if [ "${outcome[compact_place]}" != pass ] || [ ! -s "$compact_placed" ]; then
        echo "the derivative's placement did not pass in this run, so there is no placed DEF to judge"
        return 1
    fi
    local config=signoff/owasco_btb_compact.toml
    signoff_run --early "$compact_placed" --out build/signoff/ci_compact_early
}
step compact_place make GRADE=compact build/compact/design.json "${CI_PLACE_TARGET:-ci-place}"
step compact_early compact_early
step compact_floorplan make GRADE=compact "${CI_FLOORPLAN_TARGET:-check-floorplan}"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
