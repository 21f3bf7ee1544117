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

# Each step appends its verdict to one file, so that steps run in
# background groups count as those run in the foreground do.
results=$(mktemp)
trap 'rm -f "$results"' EXIT

# run one step and record its verdict
step() {
  local name=$1
  shift
  echo "==== $name: $*"
  local start=$SECONDS
  if "$@"; then
    echo "pass $name" >> "$results"
    echo "==== $name: pass ($((SECONDS - start)) s)"
  else
    echo "FAIL $name" >> "$results"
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

# Build both levels of both revisions to GDS and sign each off in every
# mode. Steps that need none of each other's outputs run side by side, in
# background groups that each write a log under build/checks/full/; the
# top's build, the longest, stays in the foreground. Each flow pins its
# own thread count, so running side by side changes no result.
if [ "$full" -eq 1 ]; then
  tile_final=build/cmu_tile/results/asap7/cmu_tile/base/6_final
  top_final=build/cmu/results/asap7/cmu/base/6_final
  tile_eco=build/cmu_tile/results/asap7/cmu_tile/eco
  top_eco=build/cmu/results/asap7/cmu/eco
  logs=build/checks/full
  mkdir -p "$logs"

  # start a group of steps in the background, its output in its own log
  group() {
    local name=$1
    shift
    echo "==== group $name started, log $logs/$name.log"
    "$@" > "$logs/$name.log" 2>&1 &
    last_group=$!
  }

  # The frozen tile, whose views the top needs
  step tile-gds make gds-tile views-tile timing-routed-tile picture-tile

  # Beside the top's build: the tile's sign-off and own checks, and the
  # tile's ECO with its views for the ECO top
  tile_checks() {
    step tile-signoff signoff_step signoff/cmu_tile.toml "${release[@]}"
    step tile-floorplan make floorplan-check
    step tile-slvt env SLVT_DESIGN="$PWD/$tile_final.odb" make slvt-tile
    step fourstate make fourstate
    step scan-shift-tile make scan-shift-tile
    step clock-report-tile make clock-report-tile CLOCK_TILE_ODB="$PWD/$tile_final.odb" CLOCK_TILE_SPEF="$PWD/$tile_final.spef"
  }
  group tile-checks tile_checks
  tile_checks_pid=$last_group
  group tile-eco step tile-eco make eco-tile eco-views-tile
  tile_eco_pid=$last_group

  step top-gds make final-top

  # The ECO tile's sign-off, and the ECO top on the ECO tile's views
  wait "$tile_eco_pid"
  group tile-eco-signoff step tile-eco-signoff signoff_step signoff/cmu_tile_eco.toml "${release[@]}"
  tile_eco_signoff_pid=$last_group
  top_eco() {
    step top-eco make eco-top
    step eco-scan-shift make scan-shift-top SCAN_TILE_RESULTS="$PWD/$tile_eco" SCAN_TOP_RESULTS="$PWD/$top_eco" \
      SCAN_WORK="$PWD/build/checks/scan-eco"
    step eco-fourstate-netlist make fourstate-netlist FOURSTATE_TOP_NETLIST="$PWD/$top_eco/6_final.v" \
      FOURSTATE_TILE_NETLIST="$PWD/$tile_eco/6_final.v" FOURSTATE_NETLIST_WORK="$PWD/build/checks/fourstate-netlist-eco"
  }
  group top-eco top_eco
  top_eco_pid=$last_group

  # The frozen top's own checks beside its sign-off run
  top_checks() {
    step top-floorplan make floorplan-check-top CHECK_ODB="$PWD/$top_final.odb"
    step top-slvt env SLVT_DESIGN="$PWD/$top_final.odb" make slvt-top
    step fourstate-netlist make fourstate-netlist
    step scan-shift-top make scan-shift-top
    step clock-report-top make clock-report-top CLOCK_TOP_ODB="$PWD/$top_final.odb" CLOCK_TOP_SPEF="$PWD/$top_final.spef"
    step eco-moves make eco-moves-check
  }
  group top-checks top_checks
  top_checks_pid=$last_group
  step top-signoff signoff_step signoff/cmu.toml "${release[@]}"

  # Flat timing and the IR budget read both levels' sign-off folders
  wait "$tile_checks_pid"
  step flat-timing make flat-timing
  step ir-budget python3 scripts/ir_budget.py --tile build/signoff/cmu_tile/report.json --top build/signoff/cmu/report.json

  wait "$top_eco_pid"
  step top-eco-signoff signoff_step signoff/cmu_eco.toml "${release[@]}"
  wait "$tile_eco_signoff_pid"
  step eco-flat-timing make flat-timing FLAT_TILE_DIR="$PWD/build/signoff/cmu_tile_eco" \
    FLAT_TOP_DIR="$PWD/build/signoff/cmu_eco" FLAT_TILE_VIEWS="$PWD/build/cmu_tile/views-eco" \
    FLAT_WORK="$PWD/build/checks/flat-eco" FLAT_SDC="$PWD/eco/cmu_eco.sdc"
  step eco-ir-budget python3 scripts/ir_budget.py --tile build/signoff/cmu_tile_eco/report.json \
    --top build/signoff/cmu_eco/report.json
  wait "$top_checks_pid"
  step handoff make handoff
  for name in tile-checks tile-eco tile-eco-signoff top-eco top-checks; do
    echo "==== log of group $name"
    cat "$logs/$name.log"
  done
fi

passed=$(grep -c '^pass ' "$results")
failed=$(grep -c '^FAIL ' "$results")
echo
if [ "$failed" -ne 0 ]; then
  echo "failed: $(sed -n 's/^FAIL //p' "$results" | tr '\n' ' ')"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
