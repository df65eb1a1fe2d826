#!/bin/sh
# ============================================================================
# eco_run.sh : routed-database repair in rounds, with pin-access retries
# ============================================================================

# Each round extracts the parasitics of the database it starts from, in a
# session of its own, and repairs on them. The first round starts from the
# routed database and the last writes 6_2_eco. A level sets the number of
# rounds in its settings_eco.tcl ('set eco_rounds N', one when unset), so
# that a later round sees the wires that the earlier one routed.
#
# The router ends the session on a pin without an access point (DRT-1231),
# which Tcl cannot catch. Each such pin's cell has its nets routed again in
# the next attempt, at most three attempts a round.
openroad_cmd=$1
build_dir=$2
settings=flow/$LEVEL/settings_eco.tcl

rounds=1
if [ -f "$settings" ]; then
    set_rounds=$(sed -n 's/^set eco_rounds *\([0-9][0-9]*\) *$/\1/p' "$settings")
    if grep -q "^set eco_rounds" "$settings" && [ -z "$set_rounds" ]; then
        echo "eco_run.sh: unparsed eco_rounds line in $settings" >&2
        exit 1
    fi
    rounds=${set_rounds:-1}
fi
if [ "$rounds" -lt 1 ]; then
    echo "eco_run.sh: eco_rounds is $rounds in $settings" >&2
    exit 1
fi

repair_round() {
    round=$1
    in=$2
    out=$3
    log=$build_dir/logs/$out.log
    access_pins=$build_dir/$out.access_pins
    export ECO_ROUND=$round ECO_IN=$in ECO_OUT=$out
    ECO_STEP=extract $openroad_cmd -log "$build_dir/logs/${out}_extract.log" flow/common/eco.tcl > /dev/null \
        || { tail -20 "$build_dir/logs/${out}_extract.log"; return 1; }
    rm -f "$access_pins"
    for attempt in 1 2 3; do
        ECO_STEP=repair $openroad_cmd -log "$log" flow/common/eco.tcl > /dev/null
        if grep -q "^6_2_eco: database written" "$log"; then
            return 0
        fi
        pin=$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | head -1)
        if [ -z "$pin" ]; then
            tail -20 "$log"
            return 1
        fi
        echo "eco_run.sh: round $round, attempt $attempt stopped on $pin without an access point"
        echo "$pin" >> "$access_pins"
        cp "$log" "$build_dir/logs/$out.attempt$attempt.log"
    done
    echo "eco_run.sh: round $round, no routed database after three attempts" >&2
    return 1
}

in=6_route
round=1
while [ "$round" -le "$rounds" ]; do
    if [ "$round" -eq "$rounds" ]; then
        out=6_2_eco
    else
        out=6_2_eco_r$round
    fi
    repair_round "$round" "$in" "$out" || exit 1
    grep "^6_2_eco: " "$build_dir/logs/$out.log"
    in=$out
    round=$((round + 1))
done
