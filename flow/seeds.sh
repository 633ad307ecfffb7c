#!/bin/sh
# Four seeds side by side, each packed and its pins timed if it routes: flow/seeds.sh [SYNTHDIR] [PNRROOT]
# With SEEDS_RULE=release the run passes when seed 1 and one other pass every check.
set -u
synth=${1:-build/top/synth}
root=${2:-build/top/pnr}
seeds="1 2 3 4"

for seed in $seeds; do
  mkdir -p "$root/seed$seed"
  flow/pnr.sh "$seed" "$synth" "$root/seed$seed" >"$root/seed$seed/run.txt" 2>&1 &
done
wait

failed=""
for seed in $seeds; do
  # A routed seed gets its crossing and pin checks even when it missed a clock
  if [ -f "$root/seed$seed/report.json" ] && [ -f "$root/seed$seed/paths.json" ]; then
    python3 tools/crossing_check.py "$root/seed$seed/report.json" >"$root/seed$seed/crossings.txt" 2>&1 || {
      tail -n 3 "$root/seed$seed/crossings.txt"
      failed="$failed --failed seed$seed"
    }
    python3 tools/pin_timing.py "$root/seed$seed" >"$root/seed$seed/pins.txt" 2>&1 || {
      echo "seed $seed: pin timing failed, see $root/seed$seed/pins.txt"
      failed="$failed --failed seed$seed"
    }
  fi
  if [ -f "$root/seed$seed/stamp" ]; then
    flow/pack.sh "$seed" "$root/seed$seed" || failed="$failed --failed seed$seed"
  else
    echo "seed $seed was not packed (a clock or hold missed, or the run did not finish):"
    cat "$root/seed$seed/run.txt"
    failed="$failed --failed seed$seed"
  fi
done

rule=""
if [ "${SEEDS_RULE:-}" = release ]; then
  rule="--release seed1"
fi
# shellcheck disable=SC2086
python3 tools/pnr_summary.py $failed $rule $(for seed in $seeds; do printf '%s ' "$root/seed$seed"; done)
