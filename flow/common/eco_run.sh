#!/bin/sh
# ============================================================================
# eco_run.sh : routed-database repair with pin-access retries
# ============================================================================

# The router ends the session on a pin without an access point (DRT-1231),
# which Tcl cannot catch. Each such pin's cell has its nets routed again in
# the next attempt, at most three attempts.
openroad_cmd=$1
build_dir=$2
log=$build_dir/logs/6_2_eco.log
access_pins=$build_dir/6_2_eco.access_pins

rm -f "$access_pins"
for attempt in 1 2 3; do
    ECO_STEP=repair $openroad_cmd -log "$log" flow/common/eco.tcl > /dev/null
    if grep -q "^6_2_eco: database written" "$log"; then
        exit 0
    fi
    pin=$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | head -1)
    if [ -z "$pin" ]; then
        tail -20 "$log"
        exit 1
    fi
    echo "eco_run.sh: attempt $attempt stopped on $pin without an access point"
    echo "$pin" >> "$access_pins"
    cp "$log" "$build_dir/logs/6_2_eco.attempt$attempt.log"
done
echo "eco_run.sh: no routed database after three attempts" >&2
exit 1
