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

# steps side by side, each a name and its command, parted by --; each
# writes its own files, and the group ends when all have ended
together() {
  local group=() pids=()
  while [ $# -gt 0 ]; do
    if [ "$1" = -- ]; then
      steps+=("${group[0]}")
      run_step "${group[@]}" &
      pids+=($!)
      group=()
    else
      group+=("$1")
    fi
    shift
  done
  if [ ${#group[@]} -gt 0 ]; then
    steps+=("${group[0]}")
    run_step "${group[@]}" &
    pids+=($!)
  fi
  wait "${pids[@]}"
}

# a step started in the background, beside the groups that follow it, and
# waited for by finish_background
background=()
start_background() {
  steps+=("$1")
  run_step "$@" &
  background+=($!)
}
finish_background() {
  wait "${background[@]}"
  background=()
}

# RELEASE=1 runs the four sign-offs against the release bars, with nothing open
release=()
if [ "${RELEASE:-0}" = 1 ]; then
  release=(--release)
fi

# the tile to GDS, then the cluster's layout, which reads the tile's views,
# beside the tile's sign-off at both grades, the tile's scan simulation and
# the four-state reset run, none of which write into the cluster's build
step tile_layout make tile-final tile-gds tile-views tile-picture
kit_lef=$FLOW_HOME/platforms/asap7/lef
together \
  cluster_layout make cluster-final cluster-gds cluster-picture -- \
  tile_signoff signoff run signoff/xch_tile.toml -j 3 "${release[@]}" -- \
  tile_signoff_1250 signoff run signoff/xch_tile_1250.toml -j 3 "${release[@]}" -- \
  tile_scan_sim make tile-scan-sim -- \
  reset_x make reset-x

# the cluster's scan simulation reads only the netlists, and its build is
# mostly one long thread, so it runs beside both sign-off groups, which do
# not wait for it; three build jobs fit beside the cluster's two sign-offs
start_background cluster_scan_sim make cluster-scan-sim SCAN_JOBS=3

# the cluster's sign-off at both grades, which needs the tile's passing runs
together \
  cluster_signoff signoff run signoff/xch_cluster.toml -j 6 "${release[@]}" -- \
  cluster_signoff_1250 signoff run signoff/xch_cluster_1250.toml -j 6 "${release[@]}"
finish_background

# the hand-off, whose IR maps are read from the 1.25 GHz sign-offs, beside
# flat timing, which reads both levels' sign-off netlists and parasitics;
# the 1.25 GHz grade's flat timing follows, since the shift sessions that
# both grades share are made once
together \
  handoff make tile-handoff cluster-handoff -- \
  flat_timing_1125 make flat-timing-1125
step flat_timing_1250 make flat-timing-1250

# the project's own scripts on the layout
step cluster_monitor_site python3 checks/floorplan_check.py xch_cluster build/xch_cluster/final.def \
  --lef "$kit_lef/asap7_tech_1x_201209.lef" --lef "$kit_lef/asap7sc7p5t_28_R_1x_220121a.lef" \
  --lef "$kit_lef/asap7sc7p5t_28_L_1x_220121a.lef" --lef "$kit_lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
  --lef build/xch_tile/xch_tile.lef --setup flow/xch_cluster/setup.tcl --stage routed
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
