#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

out=build/signoff_steps
rm -rf "$out"
mkdir -p "$out"

# each step leaves its log and a verdict file; the count at the end reads
# the verdicts, so that steps run side by side are counted too, and a step
# that left no verdict counts as failed
steps=()
run_step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" | tee "$out/$name.verdict"
  else
    echo "FAIL $name ($((SECONDS - start)) s)" | tee "$out/$name.verdict"
    tail -20 "$out/$name.log"
  fi
}
step() {
  steps+=("$1")
  run_step "$@"
}

# two steps side by side, their commands parted by --; the sign-offs of the
# two grades read the same databases and write separate folders
pair() {
  local first=$1 second=$2
  shift 2
  local split=1
  while [ "$split" -le $# ] && [ "${!split}" != -- ]; do
    split=$((split + 1))
  done
  local one=("${@:1:split-1}") two=("${@:split+1}")
  steps+=("$first" "$second")
  run_step "$first" "${one[@]}" &
  local pid=$!
  run_step "$second" "${two[@]}"
  wait "$pid"
}

# RELEASE=1 runs the four sign-offs against the release bars, with nothing open
release=()
if [ "${RELEASE:-0}" = 1 ]; then
  release=(--release)
fi

# tile to GDS and its views, then its sign-off at both grades
step tile_layout make tile-final tile-gds tile-views tile-picture
pair tile_signoff tile_signoff_1250 \
  signoff run signoff/xch_tile.toml -j 4 "${release[@]}" -- \
  signoff run signoff/xch_tile_1250.toml -j 4 "${release[@]}"

# cluster to GDS, then its sign-off at both grades, which needs the tile's
step cluster_layout make cluster-final cluster-gds cluster-picture
pair cluster_signoff cluster_signoff_1250 \
  signoff run signoff/xch_cluster.toml -j 4 "${release[@]}" -- \
  signoff run signoff/xch_cluster_1250.toml -j 4 "${release[@]}"

# the hand-off, whose IR maps are read from the 1.25 GHz sign-offs
step handoff make tile-handoff cluster-handoff

# the project's own scripts
kit_lef=$FLOW_HOME/platforms/asap7/lef
step cluster_monitor_site python3 checks/floorplan_check.py xch_cluster build/xch_cluster/final.def \
  --lef "$kit_lef/asap7_tech_1x_201209.lef" --lef "$kit_lef/asap7sc7p5t_28_R_1x_220121a.lef" \
  --lef "$kit_lef/asap7sc7p5t_28_L_1x_220121a.lef" --lef "$kit_lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
  --lef build/xch_tile/xch_tile.lef --setup flow/xch_cluster/setup.tcl --stage routed
step tile_scan_sim make tile-scan-sim
step cluster_scan_sim make cluster-scan-sim
step reset_x make reset-x
step flat_timing_1125 make flat-timing-1125
step flat_timing_1250 make flat-timing-1250
step cluster_chains make cluster-chains
step targets make targets

passed=0
failed=0
for name in "${steps[@]}"; do
  if grep -qs '^PASS' "$out/$name.verdict"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
