#!/usr/bin/env bash
# Place and route

set -euo pipefail

grade=$1
seed=$2
netlist=$3
lpf=$4
out=$5

placer=${PLACER:-static}
# Route with router1 by default. Router2 diverged at 77 % of the LUT sites
# on most seeds, where router1 converged on the same placement.
router=${ROUTER:-router1}
floorplan=${FLOORPLAN-flow/floorplan.py}
threads=${THREADS:-8}

mkdir -p "$out"
echo "pnr: grade $grade, seed $seed, $placer placer, $router, floorplan ${floorplan:-none}, $threads threads, writing $out"

# Place and route with the floorplan
# A missed clock makes nextpnr exit with an error after it has written the
# routed design and the report, so the exit status is kept and the report is
# judged by flow/pnr_summary.py, which fails on every miss.
rm -f "$out/report.json"
heatmap=()
if [ "$router" = router2 ]; then
    heatmap=(--router2-heatmap "$out/heat")
fi
rm -f "$out/nextpnr.log"
PLACEMENT_DUMP="$out/placement.txt" nextpnr-ecp5 --85k --package CABGA756 --speed "$grade" \
    --json "$netlist" --lpf "$lpf" \
    --placer "$placer" --router "$router" --threads "$threads" --seed "$seed" \
    "${heatmap[@]}" \
    ${floorplan:+--pre-place "$floorplan"} \
    --pre-route flow/placement_dump.py \
    --report "$out/report.json" --write "$out/routed.json" --textcfg "$out/routed.config" \
    --log "$out/nextpnr.log" > "$out/nextpnr.out" 2>&1 &
nextpnr=$!

# Stop a stalled legalisation
# With the regions, the static placer's strict legalisation of the logic
# cells never ends on many seeds, where it takes minutes on the others, so a
# log that has ended in it for LEGALISE_LIMIT minutes stops the run.
legalise_limit=${LEGALISE_LIMIT:-30}
stalled=0
while kill -0 "$nextpnr" 2>/dev/null; do
    sleep 15
    if [ -f "$out/nextpnr.log" ] && tail -n 1 "$out/nextpnr.log" | grep -q "Strict legalising" &&
        [ $(( $(date +%s) - $(stat -c %Y "$out/nextpnr.log") )) -ge $(( legalise_limit * 60 )) ]; then
        stalled=1
        kill "$nextpnr" 2>/dev/null || true
        break
    fi
done
status=0
wait "$nextpnr" || status=$?
if [ "$stalled" = 1 ]; then
    echo "pnr: FAIL strict legalisation stalled for $legalise_limit minutes on seed $seed, run stopped" >&2
    exit 1
fi

grep "^floorplan:" "$out/nextpnr.out" || true
grep "^ERROR" "$out/nextpnr.out" || true

if [ ! -s "$out/report.json" ] || ! grep -q "Routing complete" "$out/nextpnr.log"; then
    echo "pnr: FAIL no routed result (nextpnr exit status $status)" >&2
    exit 1
fi
echo "pnr: routed with nextpnr exit status $status, report in $out/report.json"
