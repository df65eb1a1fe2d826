#!/usr/bin/env bash
# ============================================================================
# signoff.sh : every level to GDS, then sign-off and own checks
# ============================================================================
set -u
cd "$(dirname "$0")/.."

# Thread counts are pinned per level, since runs repeat exactly only at a
# fixed count. The partition's layout runs beside the top's synthesis, its
# sign-off and release runs beside the top's layout, and the top's runs of
# both revisions beside the flat checks.
TILE_THREADS="${TILE_THREADS:-8}"
TOP_THREADS="${TOP_THREADS:-12}"
OUT=build/signoff
STEPS=build/signoff_steps
rm -rf "$STEPS"
mkdir -p "$OUT" "$STEPS"

# ---- One step --------------------------------------------------------------
# Each step leaves its status in a file, so that steps may run side by side
step() {
    local name="$1"
    shift
    local log="$STEPS/$name.log"
    local start
    start=$(date +%s)
    if "$@" > "$log" 2>&1; then
        echo 0 > "$STEPS/$name.status"
        echo "signoff: PASS $name ($(( $(date +%s) - start )) s)"
    else
        echo 1 > "$STEPS/$name.status"
        echo "signoff: FAIL $name ($(( $(date +%s) - start )) s), last lines of $log:"
        tail -15 "$log"
    fi
}

# A step that needs an earlier one fails at once when that one failed
after() {
    local need="$1"
    local name="$2"
    shift 2
    if [ "$(cat "$STEPS/$need.status" 2>/dev/null)" = 0 ]; then
        step "$name" "$@"
    else
        echo "needs $need, which failed" > "$STEPS/$name.log"
        echo 1 > "$STEPS/$name.status"
        echo "signoff: FAIL $name (needs $need)"
    fi
}

# The command's verdict line decides, and OPEN means every miss is pending
signoff_step() {
    local log="$1"
    shift
    signoff run "$@" > "$log" 2>&1
    local status=$?
    cat "$log"
    [ $status -eq 0 ] && grep -q "^SIGNOFF \(PASS\|OPEN\)" "$log"
}

# A B1 level is signed off against its patched RTL's synthesis. The B1 top
# also reads the B1 tile's views, which make eco-b1-tile writes.
b1_signoff_step() {
    make eco-b1-synth && signoff_step "$STEPS/$1-b1-signoff.run" "signoff/$1_b1.toml" \
        --record --out "$OUT/$1_b1"
}

tile_layout() {
    make final views LEVEL=dmu_tile THREADS="$TILE_THREADS" && make abstract THREADS="$TILE_THREADS"
}

# ---- Partition layout, top synthesis ---------------------------------------
step tile-layout    tile_layout &
step top-synth      make synth LEVEL=dmu THREADS="$TOP_THREADS" &
wait

# ---- Top layout, partition sign-off ----------------------------------------
# The XOR steps build each level's B1 layout from its A0 database first
after tile-layout top-layout make final views LEVEL=dmu THREADS="$TOP_THREADS" &
(
    after tile-layout tile-signoff signoff_step "$STEPS/tile-signoff.run" signoff/dmu_tile.toml \
        --record --out "$OUT/dmu_tile"
    after tile-layout tile-floorplan make check-floorplan LEVEL=dmu_tile CHECK_STAGE=6_final \
        THREADS="$TILE_THREADS"
    after tile-layout tile-scan make scan-shift LEVEL=dmu_tile SCAN_DB=build/dmu_tile/6_final.odb
    after tile-layout tile-short-edge make short-edge-space-fault short-edge-space LEVEL=dmu_tile
    after tile-layout grid-clear-fault make grid-clear-fault
    after tile-layout tile-xor make xor-fault xor LEVEL=dmu_tile
    after tile-xor tile-b1-short-edge make short-edge-space LEVEL=dmu_tile \
        SHORT_EDGE_GDS=build/b1/dmu_tile/6_final.gds SHORT_EDGE_NAME=dmu_tile_b1
    after tile-xor tile-b1-signoff b1_signoff_step dmu_tile
    after tile-xor tile-b1-scan make scan-shift LEVEL=dmu_tile SCAN_DB=build/b1/dmu_tile/6_final.odb \
        SCAN_BUILD=build/b1/dmu_tile/scan
    after tile-signoff tile-release signoff_step "$STEPS/tile-release.run" signoff/dmu_tile.toml \
        --release --out "$OUT/dmu_tile_release"
    after tile-b1-signoff tile-b1-release signoff_step "$STEPS/tile-b1-release.run" \
        signoff/dmu_tile_b1.toml --release --out "$OUT/dmu_tile_b1_release"
) &
wait

# ---- Top sign-off, flat checks ---------------------------------------------
# The top's runs take most of an hour each. Each revision's plain and
# release runs follow one another, each in its own folder, and the two
# revisions run side by side: with all four side by side beside the flat
# timing, the hand-off and the scan shifts, the machine's 47 GB ran out and
# two of the runs were killed (runs record R36). The hand-off views of both
# revisions are written beside them once the B1 top is built. Each revision
# is timed flat on its own netlists and parasitics of both levels.
# The plain runs of both revisions write runs/signoff.csv (--record), and
# the release runs, as the tile's, read the new figures.
(
    after top-layout top-signoff signoff_step "$STEPS/top-signoff.run" signoff/dmu.toml \
        --record --out "$OUT/dmu"
    after top-signoff top-release signoff_step "$STEPS/top-release.run" signoff/dmu.toml \
        --release --out "$OUT/dmu_release"
) &
(
    after top-layout top-xor make xor-fault xor LEVEL=dmu
    after top-xor top-b1-short-edge make short-edge-space LEVEL=dmu \
        SHORT_EDGE_GDS=build/b1/dmu/6_final.gds SHORT_EDGE_NAME=dmu_b1
    after top-xor top-b1-synth make eco-b1-synth eco-b1-tile
    (
        after top-b1-synth top-b1-signoff b1_signoff_step dmu
        after top-b1-signoff top-b1-release signoff_step "$STEPS/top-b1-release.run" \
            signoff/dmu_b1.toml --release --out "$OUT/dmu_b1_release"
    ) &
    after top-xor handoff make handoff &
    after top-b1-synth top-b1-scan make scan-shift LEVEL=dmu SCAN_DB=build/b1/dmu/6_final.odb \
        TILE_SCAN_DB=build/b1/dmu_tile/6_final.odb SCAN_BUILD=build/b1/dmu/scan
    after top-b1-synth reset-x-b1 make reset-x-b1 NETLIST="build/b1/dmu/6_final.v build/b1/dmu_tile/6_final.v"
    after top-b1-synth flat-timing-b1 make -j3 flat-timing-b1
    wait
) &
(
    after top-layout top-floorplan make check-floorplan LEVEL=dmu CHECK_STAGE=6_final \
        THREADS="$TOP_THREADS"
    after top-layout top-short-edge make short-edge-space LEVEL=dmu
    after top-layout design-targets make design-targets
    after top-layout flat-timing make -j3 flat-timing
    after top-layout reset-x make reset-x NETLIST="build/dmu/6_final.v build/dmu_tile/6_final.v"
    after top-layout top-scan make scan-shift LEVEL=dmu SCAN_DB=build/dmu/6_final.odb
) &
wait
# The IR sum reads both runs' reports whatever their verdicts, and fails by
# itself where a report or its drop figures are missing
step ir-sum make ir-sum

# ---- Verdict ---------------------------------------------------------------
passed=0
failed=0
failures=""
for status in "$STEPS"/*.status; do
    name=$(basename "$status" .status)
    if [ "$(cat "$status")" = 0 ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures="$failures $name"
    fi
done
echo "signoff: $passed passed, $failed failed"
[ $failed -eq 0 ] || { echo "signoff: failed:$failures (open items: signoff/pending)"; exit 1; }
