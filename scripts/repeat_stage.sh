#!/bin/sh
# ============================================================================
# repeat_stage.sh
# Runs one flow stage twice on the same input and compares the databases
# ============================================================================

# Usage: scripts/repeat_stage.sh STAGE [THREADS]
# STAGE is one of 3_2_detail, 3_3_repair, 4_1_cts, 4_2_cts_repair, 5_1_grt.
# The stage's input database comes from FLOW_BUILD (default build/flow).
# Both runs go side by side at THREADS (default 3) in build/repeat/a and
# build/repeat/b. The script fails unless both runs end and write
# byte-identical databases, since a stage that repeats exactly gives the
# same database from the same input at a fixed thread count.
set -u
stage=${1:?usage: scripts/repeat_stage.sh STAGE [THREADS]}
threads=${2:-3}
build=${FLOW_BUILD:-build/flow}
work=${REPEAT_WORK:-build/repeat}

case $stage in
    3_2_detail)     input=3_1_stitch;  script=place_detail.tcl ;;
    3_3_repair)     input=3_2_detail;  script=place_repair.tcl ;;
    4_1_cts)        input=3_3_repair;  script=cts.tcl ;;
    4_2_cts_repair) input=4_1_cts;     script=cts_repair.tcl ;;
    5_1_grt)        input=4_2_cts_repair; script=route_global.tcl ;;
    *) echo "repeat_stage: unknown stage $stage"; exit 2 ;;
esac
if [ ! -f "$build/$input.odb" ]; then
    echo "repeat_stage: missing $build/$input.odb"
    exit 2
fi

for run in a b; do
    rm -rf "$work/$run"
    mkdir -p "$work/$run/logs" "$work/$run/reports"
    cp "$build/$input.odb" "$work/$run/$input.odb"
done
for run in a b; do
    FLOW_BUILD=$work/$run FLOW_SDC=flow/flow.sdc FLOW_PINS=flow/pin_order.cfg FLOW_CORES=$threads \
        openroad -no_splash -exit -threads "$threads" -log "$work/$run/logs/$stage.log" \
        "flow/$script" > "$work/$run/stage.out" 2>&1 &
done

wait
for run in a b; do
    if [ ! -f "$work/$run/$stage.odb" ]; then
        echo "repeat_stage: run $run wrote no $stage.odb (see $work/$run/stage.out)"
        exit 1
    fi
done
sum_a=$(md5sum < "$work/a/$stage.odb" | cut -c1-32)
sum_b=$(md5sum < "$work/b/$stage.odb" | cut -c1-32)
echo "repeat_stage: $stage at $threads threads: $sum_a and $sum_b"
if [ "$sum_a" != "$sum_b" ]; then
    echo "FAIL  $stage gave two different databases from one input"
    exit 1
fi
echo "pass  $stage repeats exactly"
