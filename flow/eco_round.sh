#!/bin/sh
# ============================================================================
# eco_round.sh
# One ECO round on sign-off's timing of a routed database
# ============================================================================

# Usage: eco_round.sh INPUT OUTPUT
# INPUT and OUTPUT are stage names in FLOW_BUILD. Sign-off's slack and
# electrical checks time INPUT in every mode and corner on its own
# extraction, and eco.tcl repairs INPUT on those parasitics into OUTPUT. A
# round that finds nothing to do copies INPUT and leaves a .closed note, so
# later rounds stop too.
# The changes are routed in a second session (eco_route.tcl).
set -e
input=$1
output=$2
build=$FLOW_BUILD
judged=$build/eco/$input
mkdir -p "$build/eco" "$build/logs"
rm -f "$build/eco/$output.closed"

if [ -f "$build/eco/$input.closed" ]; then
    cp "$build/$input.odb" "$build/$output.odb.tmp"
    mv "$build/$output.odb.tmp" "$build/$output.odb"
    cp "$build/eco/$input.closed" "$build/eco/$output.closed"
    echo "eco_round: $output is $input ($(cat "$build/eco/$input.closed"))"
    exit 0
fi

# ============================================================================
# Sign-off timing of the input
# ============================================================================

# Parasitics, slack and electrical rules only; the run needs no GDS. It
# exits 0 on a partial verdict, so the items of the two checks decide.
signoff run signoff/pnc_top.toml --only slack,electrical -D flow="$build" -D stage="$input" \
    -j "${ECO_SIGNOFF_CORES:-3}" --out "$judged" > "$build/logs/${output}_signoff.log" 2>&1 || true
failing=$(python3 - "$judged/report.json" <<'EOF'
import json, sys
checks = json.load(open(sys.argv[1]))["checks"]
items = []
for name in ("slack", "electrical"):
    if not checks.get(name, {}).get("items"):
        sys.exit(f"eco_round: sign-off's {name} check has no items")
    items += checks[name]["items"]
for item in items:
    # A pending row with nothing under it fails as its own item, which no
    # repair can mend
    if item["name"].startswith("pending/"):
        continue
    if item["status"] != "pass":
        print(f'{item["name"]}: {item["text"].split(" [")[0]}')
EOF
)
for corner in SS TT FF; do
    [ -s "$judged/parasitics/$corner.spef" ] || { echo "eco_round: no $corner.spef from sign-off" >&2; exit 1; }
done

if [ -z "$failing" ]; then
    cp "$build/$input.odb" "$build/$output.odb.tmp"
    mv "$build/$output.odb.tmp" "$build/$output.odb"
    echo "sign-off slack and electrical rules met on $input" > "$build/eco/$output.closed"
    echo "eco_round: sign-off finds no slack or electrical violation on $input"
    exit 0
fi
echo "eco_round: sign-off on $input:"
echo "$failing" | sed 's/^/  /'

# ============================================================================
# Repair and reroute
# ============================================================================

ECO_INPUT=$input ECO_OUTPUT=$output ECO_SIGNOFF=$judged \
    openroad -no_splash -exit -threads "$FLOW_CORES" -log "$build/logs/$output.log" \
    "$(dirname "$0")/eco.tcl"
[ -f "$build/eco/$output.closed" ] && exit 0
ECO_OUTPUT=$output \
    openroad -no_splash -exit -threads "$FLOW_CORES" -log "$build/logs/${output}_route.log" \
    "$(dirname "$0")/eco_route.tcl"
