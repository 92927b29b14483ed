#!/bin/sh
# flow/hold.sh DIR, with DIR/routed.json and DIR/report.json from flow/full.sh
set -eu
dir=$1
rm -f "$dir/routed.sdf" "$dir/hold_routes.json" "$dir/hold.json"

# reload the routed design; nextpnr writes the delays it times with and the routes of the clock pins
export HOLD_ROUTES="$dir/hold_routes.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf constraints/camelback_pos.lpf \
  --json "$dir/routed.json" --run flow/hold_routes.py --sdf "$dir/routed.sdf" -l "$dir/hold_reload.log" -q

# IOLOGIC figures come from the cell timing table of the Trellis database installed with ecppack
database=${TRELLIS_DB:-$(dirname "$(dirname "$(command -v ecppack)")")/share/trellis/database}
python3 flow/hold.py "$dir/routed.sdf" "$dir/hold_routes.json" --report "$dir/report.json" \
  --cell-timing "$database/ECP5/timing/speed_8/cells.json" > "$dir/hold.json"

status=0
python3 flow/report.py --hold "$dir/hold.json" "$dir/report.json" > "$dir/summary_hold.txt" || status=$?
cat "$dir/summary_hold.txt"
exit "$status"
