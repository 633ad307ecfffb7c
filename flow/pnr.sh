#!/bin/sh
# Full-size place and route of one seed: flow/pnr.sh SEED [SYNTHDIR] [OUTDIR]
set -eu
seed=$1
synth=${2:-build/top/synth}
out=${3:-build/top/pnr/seed$seed}
mkdir -p "$out"
. flow/stamp.sh

nextpnr-ecp5 --version >"$out/tools.txt" 2>&1
echo "seed $seed" >>"$out/tools.txt"
hash=$(stamp_hash flow/pnr.sh flow/eclk_detach.py flow/eclk_assign.py flow/dcc_early.py flow/floorplan.py flow/stranded_cells.py \
  flow/hold_arcs.py flow/placement_cells.py \
  tools/hold_check.py tools/check_clocks.py tools/timing_paths.py constraints/pins.lpf constraints/timing.lpf \
  "$synth/monitor_top.json" "$out/tools.txt")
if stamp_current "$out/stamp" "$hash" && [ -f "$out/monitor_top.config" ]; then
  echo "pnr seed $seed: up to date"
  exit 0
fi
rm -f "$out/stamp" "$out/monitor_top.config" "$out/hold.txt" "$out/placement.tsv" "$out/hold_arcs.json" "$out/monitor_top.sdf" \
  "$out/paths.txt" "$out/paths.json" "$out/report.json"

python3 tools/check_lpf.py --netlist "$synth/monitor_top.json" constraints/pins.lpf constraints/timing.lpf
python3 tools/check_clocks.py

# The hooks give the second receive direction of each side ECLK1 and CLKDIV1, buffer the clocks
# without block RAM or PLL loads early so that the packer's globals are routed first, and write the
# cell locations and routed arc delays for the floorplan picture and the hold check. The floorplan
# hook holds each direction in its half of the die, and the stranded-cell hook brings back the single
# flops and LUTs that the placer left far from every cell they connect to.
status=0
HOLD_ARCS="$out/hold_arcs.json" PLACEMENT_CELLS="$out/placement.tsv" nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
  --json "$synth/monitor_top.json" \
  --lpf constraints/pins.lpf --lpf constraints/timing.lpf \
  --pre-pack flow/eclk_detach.py --pre-pack flow/dcc_early.py --pre-place flow/eclk_assign.py --pre-place flow/floorplan.py \
  --pre-route flow/stranded_cells.py \
  --post-route flow/placement_cells.py --post-route flow/hold_arcs.py \
  --placer static --seed "$seed" --threads 3 \
  --report "$out/report.json" --sdf "$out/monitor_top.sdf" \
  --textcfg "$out/monitor_top.config" >"$out/pnr.log" 2>&1 || status=1
if [ "$status" = 1 ]; then
  echo "pnr seed $seed: nextpnr failed, see $out/pnr.log"
  grep -E "^ERROR" "$out/pnr.log" || true
fi

# A routed seed gets its picture and hold figures even when it missed a clock
if [ -f "$out/placement.tsv" ]; then
  python3 tools/placement_png.py "$out/placement.tsv" "$out/placement.png" --title "SEED $seed"
fi
if [ -f "$out/hold_arcs.json" ] && [ -f "$out/monitor_top.sdf" ]; then
  python3 tools/hold_check.py "$out/hold_arcs.json" "$out/monitor_top.sdf" >"$out/hold.txt" 2>&1 || {
    echo "pnr seed $seed: hold check failed, see $out/hold.txt"
    grep -E "^hold_check" "$out/hold.txt" || true
    status=1
  }
  grep -E "^hold slack worst" "$out/hold.txt" || true
  python3 tools/timing_paths.py "$out/hold_arcs.json" "$out/monitor_top.sdf" "$out/report.json" \
    --json "$out/paths.json" >"$out/paths.txt" 2>&1 || {
    echo "pnr seed $seed: setup path report failed, see $out/paths.txt"
    grep -E "^timing_paths" "$out/paths.txt" || true
    status=1
  }
fi
[ "$status" = 0 ] || exit 1

echo "$hash" >"$out/stamp"
grep -E "Max frequency for clock" "$out/pnr.log" | tail -n 12
