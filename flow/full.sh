#!/bin/sh
# flow/full.sh OUTDIR SEED [signoff]
set -eu
out=$1 seed=$2 mode=${3:-figures}
top=camelback_pos_top
dir=$out/seed$seed
mkdir -p "$dir"

rm -f "$dir/report.json" "$dir/routed.json" "$dir/$top.config" "$dir/$top.bit" "$dir/summary.txt"

# The sign-off run fails on a missed clock, but nextpnr still writes its report, routed design
# and configuration, so the figures below are made for it too and its status is kept for the end.
allow=--timing-allow-fail
[ "$mode" = signoff ] && allow=

placed=0
nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
  --lpf constraints/camelback_pos.lpf --json "$out/$top.json" \
  --placer static --seed "$seed" --threads 1 --pre-place flow/floorplan.py $allow \
  --report "$dir/report.json" --detailed-timing-report \
  --write "$dir/routed.json" --textcfg "$dir/$top.config" -l "$dir/pnr.log" || placed=$?
if [ ! -f "$dir/routed.json" ] || [ ! -f "$dir/$top.config" ]; then
  echo "nextpnr-ecp5 stopped without a routed design (status $placed)"
  exit 1
fi

ecppack --compress "$dir/$top.config" "$dir/$top.bit"
python3 flow/placement_png.py "$dir/routed.json" "$dir/placement.png" > "$dir/placement_legend.txt"

# hold from the routed minimum delays
hold=0
flow/hold.sh "$dir" > "$dir/hold.out" 2>&1 || hold=$?

# every clock crossing path, from the routed design and the delays that hold.sh wrote
crossings=0
rm -f "$dir/crossings.json"
python3 flow/crossings.py "$dir" > "$dir/crossings.txt" 2> "$dir/crossings.err" || crossings=$?

# a missed clock, crossing or hold fails only the sign-off run; a missing report section fails both
status=0
python3 flow/report.py --hold "$dir/hold.json" --crossings "$dir/crossings.json" "$dir/report.json" \
  > "$dir/summary.txt" || status=$?
cat "$dir/summary.txt"
if [ "$crossings" -ne 0 ] && [ ! -f "$dir/crossings.json" ]; then
  cat "$dir/crossings.err"
  exit "$crossings"
fi
if [ "$hold" -ne 0 ] && ! grep -q MISSED "$dir/summary.txt"; then
  tail -20 "$dir/hold.out"
  exit "$hold"
fi
if [ "$status" -ne 0 ] && { [ "$mode" = signoff ] || ! grep -q MISSED "$dir/summary.txt"; }; then
  exit "$status"
fi
exit "$placed"
