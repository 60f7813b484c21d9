#!/bin/sh
# ---------------------------------------------------------------
# pnr.sh    Place, route and pack one seed of the full design
# ---------------------------------------------------------------
set -eu

json=$1
seed=$2
out=$3
mkdir -p "$out"
rm -f "$out/butwal_chan.bit" "$out/pnr_status.txt"

# place and route
status=0
export POST_ROUTE_DIR="$out"
export SYNTH_JSON="$json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
    --json "$json" \
    --lpf constraints/butwal_chan.lpf \
    --placer static \
    --pre-place flow/floorplan.py \
    --seed "$seed" \
    --report "$out/report.json" \
    --detailed-timing-report \
    --post-route flow/post_route.py \
    --textcfg "$out/butwal_chan.config" \
    > "$out/nextpnr.log" 2>&1 || status=$?

# placement picture
if [ -f "$out/placement.json" ]; then
    python3 flow/placement_png.py "$out/placement.json" "$out/placement.png"
fi

# multiplier clocks as configured in the routed bitstream
if [ -f "$out/butwal_chan.config" ]; then
    python3 flow/check_crossings.py --bitstream "$out" > "$out/dsp_bitstream.txt" 2>&1 || status=1
fi

# bitstream, and the status that the release summary requires to be 0
if [ "$status" -eq 0 ]; then
    ecppack --compress "$out/butwal_chan.config" "$out/butwal_chan.bit" || status=$?
fi
echo "$status" > "$out/pnr_status.txt"
exit "$status"
