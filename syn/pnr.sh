#!/bin/bash
set -euo pipefail
netlist=$1
constraints=$2
seed=$3
out=$4
mkdir -p "$out"

# No report or routed design left by an earlier run may stand for this one.
rm -f "$out/report.json" "$out/summary.txt" "$out/nextpnr.log" "$out/placed.svg" \
    "$out/vihren_fh_top.config" "$out/vihren_fh_top.sdf" "$out/routed.json"

# PLACE AND ROUTE
nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
    --json "$netlist" --lpf "$constraints" --seed "$seed" \
    --placer static --router router2 \
    --pre-place syn/floorplan.py \
    --textcfg "$out/vihren_fh_top.config" \
    --report "$out/report.json" --detailed-timing-report \
    --placed-svg "$out/placed.svg" \
    --sdf "$out/vihren_fh_top.sdf" --write "$out/routed.json" \
    -l "$out/nextpnr.log" && status=0 || status=$?

# REPORT
# A run that misses timing still leaves its log, so the summary is written before the status is returned.
python3 tools/check_report.py --route "$out/report.json" --log "$out/nextpnr.log" > "$out/summary.txt" || true
cat "$out/summary.txt"
exit $status
