#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
kit_lef=$FLOW_HOME/platforms/asap7/lef

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -40 "$out/$name.log"
    failed=$((failed + 1))
  fi
}

# the command must fail, print each message given, and print none marked with a leading !
rejects_with() {
  local patterns=()
  while [ "$1" != "--" ]; do
    patterns+=("$1")
    shift
  done
  shift
  local output
  output=$("$@" 2>&1)
  local status=$?
  printf '%s\n' "$output"
  [ "$status" -eq 1 ] || return 1
  local pattern
  for pattern in "${patterns[@]}"; do
    if [ "${pattern:0:1}" = "!" ]; then
      ! grep -q -- "${pattern:1}" <<< "$output" || { echo "printed: ${pattern:1}"; return 1; }
    else
      grep -q -- "$pattern" <<< "$output" || { echo "not printed: $pattern"; return 1; }
    fi
  done
}

# function
step function signoff run signoff/xch_cluster.toml --only lock,design,bench,coverage,mutants -j 8 --out "$out/function"

# tile through global placement
step tile_place make tile-place
step tile_verify make tile-verify
step tile_equiv make tile-equiv
step tile_early signoff run signoff/xch_tile.toml --early build/xch_tile/4_place.def --out "$out/tile_early"

# cluster floorplan and constraints
step tile_views make tile-views
step cluster_floorplan make cluster-floorplan
step cluster_pdn make cluster-pdn
step cluster_early signoff run signoff/xch_cluster.toml --early build/xch_cluster/synth.v --out "$out/cluster_early"

# floorplan and scan targets
cell_lefs=(--lef "$kit_lef/asap7sc7p5t_28_R_1x_220121a.lef" --lef "$kit_lef/asap7sc7p5t_28_L_1x_220121a.lef" --lef "$kit_lef/asap7sc7p5t_28_SL_1x_220121a.lef")
step tile_floorplan python3 checks/floorplan_check.py xch_tile build/xch_tile/4_place.def "${cell_lefs[@]}" \
  --setup flow/xch_tile/setup.tcl
step cluster_floorplan_targets python3 checks/floorplan_check.py xch_cluster build/xch_cluster/1_floorplan.def \
  "${cell_lefs[@]}" --lef build/xch_tile/xch_tile.lef --setup flow/xch_cluster/setup.tcl
step floorplan_check_rejects_swapped_pins rejects_with \
  'FAIL pin lane_in\[0\] on the south edge (found north)' \
  'FAIL pin mem_rd_en on the north edge (found south)' \
  -- python3 checks/floorplan_check.py xch_tile tests/cases/tile_pins_swapped.def "${cell_lefs[@]}" \
  --setup flow/xch_tile/setup.tcl

# monitor site on the grid
tech_lef=(--lef "$kit_lef/asap7_tech_1x_201209.lef")
step cluster_grid_targets python3 checks/floorplan_check.py xch_cluster build/xch_cluster/2_pdn.def \
  "${cell_lefs[@]}" "${tech_lef[@]}" --lef build/xch_tile/xch_tile.lef --setup flow/xch_cluster/setup.tcl --stage grid
step floorplan_check_rejects_monitor_site rejects_with \
  'FAIL window holds VSS special wire on M7' \
  'FAIL window holds VDD via via6_7_544_288_4_7_78_78 on M7' \
  'FAIL window holds broadcast_trunk wire on M6 at (214.984, 125.984) to (223.006, 126.016)' \
  'FAIL window holds broadcast_trunk via VIA67 on M7' \
  'FAIL pad holds VDD special wire on M8' \
  'FAIL pin mon_site_ctl\[3\] .*: outside the keep-out$' \
  'FAIL pin mon_site_sts\[1\] .*: in the window$' \
  "FAIL pin mon_sts\[7\] .*: outside the keep-out's height$" \
  '!window holds VDD special wire on M6' \
  -- python3 checks/floorplan_check.py xch_cluster tests/cases/monitor_site_blocked.def "${tech_lef[@]}" \
  --setup flow/xch_cluster/setup.tcl --stage routed

# hand-off checks on bad copies
step views_by_grade_rejects_period rejects_with \
  'view_grade_1125.lib:27: 839.49585 against 840.49573' \
  -- tclsh flow/xch_cluster/compare_views.tcl 0.01 tests/cases/view_grade_1125.lib tests/cases/view_grade_1250_period.lib
step excerpts_reject_unparsed_line rejects_with \
  'handoff_reports_unparsed/handoff/xch_cluster.ir.txt:6: unparsed line' \
  -- tclsh flow/xch_cluster/excerpts.tcl g1 tests/cases/handoff_reports_unparsed "$out/excerpts_unparsed"
step excerpts_reject_missing_figure rejects_with \
  'no figure for the VSS drop at 1.25 times' \
  -- tclsh flow/xch_cluster/excerpts.tcl g1 tests/cases/handoff_reports_missing "$out/excerpts_missing"

# power target on release 1.1's figure at 1.25 GHz
step targets_reject_power rejects_with \
  'FAIL power 1250: 72.305 mW at peak exchange (at most 65.1 mW)' \
  -- python3 checks/targets.py --power 1250 tests/cases/power_over_report.json

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
