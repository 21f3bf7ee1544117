#!/usr/bin/env bash
# Checks of every landing, or with --full the whole build and sign-off
set -uo pipefail
cd "$(dirname "$0")/.."

full=0
release=()
for argument in "$@"; do
  case $argument in
    --full) full=1 ;;
    --release) full=1; release=(--release) ;;
    *) echo "check: unknown argument $argument"; exit 2 ;;
  esac
done

passed=0
failed=0
failures=()

# run one step and count it
step() {
  local name=$1
  shift
  echo "==== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "==== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "==== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# Accept a signoff verdict of PASS, OPEN or PARTIAL while working. The
# full run accepts PASS alone, since only that is signed off.
signoff_step() {
  local log
  log=$(mktemp)
  signoff run "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  local verdict
  verdict=$(tail -n 1 "$log")
  rm -f "$log"
  if [ "$status" -ne 0 ]; then
    return 1
  fi
  case "$full:$verdict" in
    *:"SIGNOFF PASS"*|0:"SIGNOFF OPEN"*|0:"SIGNOFF PARTIAL"*) return 0 ;;
    *) echo "unexpected verdict: $verdict"; return 1 ;;
  esac
}

step lock signoff lock

# the scan trace through the top's scan_out gates, on two small netlists
step scan-gate python3 tests/scan_gate/run.py

# every landing
if [ "$full" -eq 0 ]; then
  step tile-function signoff_step signoff/cmu_tile.toml --only lock,design,bench,coverage,mutants
  # The goals include the outline, which only a placed top can show, so
  # every landing leaves them to the full run. The workload run itself
  # fails below the specification's sustained rate.
  step top-function signoff_step signoff/cmu.toml --only lock,design,bench,coverage,mutants
  step tile-place make place-tile
  step tile-place-checks make place-checks-tile
  step tile-floorplan make floorplan-check
  step tile-slvt make slvt-tile
  step tile-views make views-placed-tile
  step tile-early signoff_step signoff/cmu_tile.toml --early build/cmu_tile/results/asap7/cmu_tile/base/3_3_place_gp.odb
  step top-synth make synth-top TILE_VIEWS="$PWD/build/cmu_tile/views-placed"
  step top-early signoff_step signoff/cmu.toml --early build/cmu/results/asap7/cmu/base/1_2_yosys.v
fi

# Build both levels to GDS, the top on the routed tile's views, and sign
# each off in every mode
if [ "$full" -eq 1 ]; then
  tile_final=build/cmu_tile/results/asap7/cmu_tile/base/6_final
  top_final=build/cmu/results/asap7/cmu/base/6_final
  step tile-gds make gds-tile views-tile timing-routed-tile picture-tile
  step tile-signoff signoff_step signoff/cmu_tile.toml "${release[@]}"
  step top-gds make final-top
  step top-signoff signoff_step signoff/cmu.toml "${release[@]}"
  step tile-floorplan make floorplan-check
  step top-floorplan make floorplan-check-top CHECK_ODB="$PWD/$top_final.odb"
  step tile-slvt env SLVT_DESIGN="$PWD/$tile_final.odb" make slvt-tile
  step top-slvt env SLVT_DESIGN="$PWD/$top_final.odb" make slvt-top
  step fourstate make fourstate
  step fourstate-netlist make fourstate-netlist
  step scan-shift-tile make scan-shift-tile
  step scan-shift-top make scan-shift-top
  step flat-timing make flat-timing
  step clock-report-tile make clock-report-tile CLOCK_TILE_ODB="$PWD/$tile_final.odb" CLOCK_TILE_SPEF="$PWD/$tile_final.spef"
  step clock-report-top make clock-report-top CLOCK_TOP_ODB="$PWD/$top_final.odb" CLOCK_TOP_SPEF="$PWD/$top_final.spef"
  step ir-budget python3 scripts/ir_budget.py --tile build/signoff/cmu_tile/report.json --top build/signoff/cmu/report.json

  # The 1.15 GHz revision: the timing ECO of each level on its routed
  # database, the top on the ECO tile's views, and their sign-off runs
  tile_eco=build/cmu_tile/results/asap7/cmu_tile/eco
  top_eco=build/cmu/results/asap7/cmu/eco
  step tile-eco make eco-tile eco-views-tile
  step tile-eco-signoff signoff_step signoff/cmu_tile_eco.toml "${release[@]}"
  step top-eco make eco-top
  step top-eco-signoff signoff_step signoff/cmu_eco.toml "${release[@]}"
  step eco-scan-shift make scan-shift-top SCAN_TILE_RESULTS="$PWD/$tile_eco" SCAN_TOP_RESULTS="$PWD/$top_eco" \
    SCAN_WORK="$PWD/build/checks/scan-eco"
  step eco-fourstate-netlist make fourstate-netlist FOURSTATE_TOP_NETLIST="$PWD/$top_eco/6_final.v" \
    FOURSTATE_TILE_NETLIST="$PWD/$tile_eco/6_final.v" FOURSTATE_NETLIST_WORK="$PWD/build/checks/fourstate-netlist-eco"
  step eco-flat-timing make flat-timing FLAT_TILE_DIR="$PWD/build/signoff/cmu_tile_eco" \
    FLAT_TOP_DIR="$PWD/build/signoff/cmu_eco" FLAT_TILE_VIEWS="$PWD/build/cmu_tile/views-eco" \
    FLAT_WORK="$PWD/build/checks/flat-eco" FLAT_SDC="$PWD/eco/cmu_eco.sdc"
  step eco-ir-budget python3 scripts/ir_budget.py --tile build/signoff/cmu_tile_eco/report.json \
    --top build/signoff/cmu_eco/report.json
  step handoff make handoff
fi

echo
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
