#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks run on every landing
# ============================================================================
set -u
cd "$(dirname "$0")/.."

THREADS="${THREADS:-8}"
OUT=build/signoff
mkdir -p "$OUT" build/ci
passed=0
failed=0
failures=""

# ---- One step --------------------------------------------------------------
step() {
    local name="$1"
    shift
    local log="build/ci/$name.log"
    local start
    start=$(date +%s)
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: PASS $name ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "ci: FAIL $name ($(( $(date +%s) - start )) s), last lines of $log:"
        tail -15 "$log"
    fi
}

# A sign-off run passes only with its own verdict line
signoff_step() {
    local log="$1"
    shift
    signoff run "$@" > "$log" 2>&1
    local status=$?
    cat "$log"
    [ $status -eq 0 ] && grep -q "^SIGNOFF \(PASS\|PARTIAL\|OPEN\)" "$log"
}

# ---- Function --------------------------------------------------------------
step tile-function signoff_step build/ci/tile-function.run signoff/dmu_tile.toml \
                   --only lock,design,bench,coverage,mutants --out "$OUT/ci-tile-function"
step top-function  signoff_step build/ci/top-function.run signoff/dmu.toml \
                   --only lock,design,bench,coverage,mutants --out "$OUT/ci-top-function"
step units         make test-units test-units-fault
step reset-x       make reset-x reset-x-fault
step ir-sum-fault  make ir-sum-fault
step eco-gates-fault make eco-gates-fault
step short-edge-fault make short-edge-space-fault

# ---- Partition through global placement -----------------------------------
step tile-place    make ci-place THREADS="$THREADS"

# Keep-outs hold only after legalisation, so the floorplan check reads the
# detailed placement
step tile-legal    make place LEVEL=dmu_tile THREADS="$THREADS"
step tile-floorplan make check-floorplan LEVEL=dmu_tile CHECK_STAGE=4_place THREADS="$THREADS"
step tile-scan     make scan-shift scan-shift-fault LEVEL=dmu_tile SCAN_DB=build/dmu_tile/4_place.odb
step tile-abstract make abstract THREADS="$THREADS"
step tile-layers   make check-abstract check-abstract-fault
step tile-early    signoff_step build/ci/tile-early.run signoff/dmu_tile.toml \
                   --early build/dmu_tile/4_place.odb --out "$OUT/ci-tile-early"

# ---- Top from its synthesized netlist --------------------------------------
step top-synth     make synth LEVEL=dmu THREADS="$THREADS"
step top-early     signoff_step build/ci/top-early.run signoff/dmu.toml \
                   --early build/dmu/1_synth.v --out "$OUT/ci-top-early"

# ---- Verdict ---------------------------------------------------------------
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ] || { echo "ci: failed:$failures"; exit 1; }
