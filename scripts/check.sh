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
  signoff_verdict "$status" "$(tail -n 1 "$log")"
  status=$?
  rm -f "$log"
  return $status
}

signoff_verdict() {
  local status=$1 verdict=$2
  if [ "$status" -ne 0 ]; then
    return 1
  fi
  case "$full:$verdict" in
    *:"SIGNOFF PASS"*|0:"SIGNOFF OPEN"*|0:"SIGNOFF PARTIAL"*) return 0 ;;
    *) echo "unexpected verdict: $verdict"; return 1 ;;
  esac
}

# What a sign-off run reads of the checkout: its configuration, the RTL,
# the testbench, the model, the test vectors, the constraints and the
# rows that it compares its figures with
signoff_inputs() {
  find rtl tb model designs signoff tests/cases -type f | sort
  ls flow/cmu/*.sdc flow/cmu_tile/*.sdc eco/*.sdc runs/signoff.csv
}

# A sign-off run of the full build as a stage of its own (scripts/stage.py),
# keyed on the stages that made its database, its configuration and the
# signoff version, and kept once it has ended with its verdict:
# keyed_signoff CONFIG "PARENT STAGES" [signoff run options]
keyed_signoff() {
  local config=$1 parents=$2
  shift 2
  local name
  name=$(basename "$config" .toml)
  local args=()
  for parent in $parents; do args+=(--parent "$parent"); done
  local log
  log=$(mktemp)
  python3 scripts/stage.py run "signoff-$name" --keys build/signoff/keys --verdict --verdict-line "SIGNOFF " \
    "${args[@]}" --in $(signoff_inputs) -- signoff run "$@" "$config" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  signoff_verdict "$status" "$(grep 'SIGNOFF ' "$log" | tail -n 1 | sed 's/^  | //')"
  status=$?
  rm -f "$log"
  return $status
}

# One of the project's own checks on the full build as a stage of its own,
# kept once it has passed: keyed_check NAME "PARENT STAGES" "INPUTS" command...
keyed_check() {
  local name=$1 parents=$2 inputs=$3
  shift 3
  local args=()
  for parent in $parents; do args+=(--parent "$parent"); done
  python3 scripts/stage.py run "check-$name" --keys build/checks/keys --verdict "${args[@]}" --in $inputs -- "$@"
}

step lock signoff lock

# the content keys of the build's stages, on a chain of small stages
step stages python3 tests/stages/run.py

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
  step top-synth make synth-top TILE_VIEWS="$PWD/build/cmu_tile/views-placed" TOP_TILE_STAGE=tile-views-placed
  step top-early signoff_step signoff/cmu.toml --early build/cmu/results/asap7/cmu/base/1_2_yosys.v
fi

# Build both levels of both revisions to GDS and sign each off in every
# mode. Steps that need none of each other's outputs run side by side, in
# background groups that each write a log under build/checks/full/; the
# top's build, the longest, stays in the foreground. Each flow pins its
# own thread count, so running side by side changes no result. Every flow
# stage, sign-off run and check is keyed by content (scripts/stage.py), so
# that a run cut off by a stop resumes at the first stage not yet made.
if [ "$full" -eq 1 ]; then
  tile_final=build/cmu_tile/results/asap7/cmu_tile/base/6_final
  top_final=build/cmu/results/asap7/cmu/base/6_final
  tile_eco=build/cmu_tile/results/asap7/cmu_tile/eco
  top_eco=build/cmu/results/asap7/cmu/eco
  logs=build/checks/full
  mkdir -p "$logs"
  echo "==== full run at commit $(git rev-parse HEAD 2>/dev/null || echo unknown), $(date -u '+%Y-%m-%d %H:%M:%S') UTC"

  # start a group of steps in the background, its output in its own log
  group() {
    local name=$1
    shift
    echo "==== group $name started, log $logs/$name.log"
    "$@" > "$logs/$name.log" 2>&1 &
    last_group=$!
  }

  # a build step whose failure leaves nothing to build on: stop there
  build_step() {
    step "$@"
    if grep -q "^FAIL $1\$" "$results"; then
      wait
      echo "==== $1 failed, so the run stops here; stages made so far keep their keys"
      echo "$(grep -c '^pass ' "$results") passed, $(grep -c '^FAIL ' "$results") failed"
      exit 1
    fi
  }

  # The frozen tile, whose views the top needs
  build_step tile-gds make gds-tile views-tile timing-routed-tile picture-tile

  # Beside the top's build: the tile's sign-off and own checks, and the
  # tile's ECO with its views for the ECO top
  tile_checks() {
    step tile-signoff keyed_signoff signoff/cmu_tile.toml "tile-views" "${release[@]}"
    step tile-floorplan keyed_check tile-floorplan tile-final "flow/check_floorplan.tcl" make floorplan-check
    step tile-slvt keyed_check tile-slvt tile-final "flow/slvt_share.tcl" \
      env SLVT_DESIGN="$PWD/$tile_final.odb" make slvt-tile
    step fourstate keyed_check fourstate "" "$(ls rtl/*.sv tb/* scripts/fourstate*)" make fourstate
    step scan-shift-tile keyed_check scan-shift-tile tile-final "scripts/scan_shift.py" make scan-shift-tile
    step clock-report-tile keyed_check clock-report-tile tile-final "scripts/clock_report.tcl" \
      make clock-report-tile CLOCK_TILE_ODB="$PWD/$tile_final.odb" CLOCK_TILE_SPEF="$PWD/$tile_final.spef"
  }
  group tile-checks tile_checks
  tile_checks_pid=$last_group
  group tile-eco step tile-eco make eco-tile eco-views-tile
  tile_eco_pid=$last_group

  build_step top-gds make final-top

  # The ECO tile's sign-off, and the ECO top on the ECO tile's views
  wait "$tile_eco_pid"
  group tile-eco-signoff step tile-eco-signoff keyed_signoff signoff/cmu_tile_eco.toml "tile-eco-views" "${release[@]}"
  tile_eco_signoff_pid=$last_group
  top_eco() {
    step top-eco make eco-top
    step eco-scan-shift keyed_check eco-scan-shift "top-eco" "scripts/scan_shift.py" \
      make scan-shift-top SCAN_TILE_RESULTS="$PWD/$tile_eco" SCAN_TOP_RESULTS="$PWD/$top_eco" \
      SCAN_WORK="$PWD/build/checks/scan-eco"
    step eco-fourstate-netlist keyed_check eco-fourstate-netlist "top-eco" "$(ls tb/* scripts/fourstate*)" \
      make fourstate-netlist FOURSTATE_TOP_NETLIST="$PWD/$top_eco/6_final.v" \
      FOURSTATE_TILE_NETLIST="$PWD/$tile_eco/6_final.v" FOURSTATE_NETLIST_WORK="$PWD/build/checks/fourstate-netlist-eco"
    step eco-island-rails keyed_check eco-island-rails "top-eco" "scripts/island_rails_check.tcl flow/cmu/island_rails.tcl" \
      make island-rails-top ISLAND_ODB="$PWD/$top_eco/6_final.odb"
  }
  group top-eco top_eco
  top_eco_pid=$last_group

  # The frozen top's own checks beside its sign-off run
  top_checks() {
    step top-floorplan keyed_check top-floorplan top-gds "flow/check_floorplan.tcl flow/cmu/check_floorplan_top.tcl" \
      make floorplan-check-top CHECK_ODB="$PWD/$top_final.odb"
    step top-slvt keyed_check top-slvt top-gds "flow/slvt_share.tcl" env SLVT_DESIGN="$PWD/$top_final.odb" make slvt-top
    step fourstate-netlist keyed_check fourstate-netlist "top-gds" "$(ls tb/* scripts/fourstate*)" make fourstate-netlist
    step scan-shift-top keyed_check scan-shift-top top-gds "scripts/scan_shift.py" make scan-shift-top
    step clock-report-top keyed_check clock-report-top top-gds "scripts/clock_report.tcl" \
      make clock-report-top CLOCK_TOP_ODB="$PWD/$top_final.odb" CLOCK_TOP_SPEF="$PWD/$top_final.spef"
    step island-rails-top keyed_check island-rails-top top-gds "scripts/island_rails_check.tcl flow/cmu/island_rails.tcl" \
      make island-rails-top ISLAND_ODB="$PWD/$top_final.odb"
  }
  group top-checks top_checks
  top_checks_pid=$last_group
  step top-signoff keyed_signoff signoff/cmu.toml "top-gds" "${release[@]}"

  # Flat timing and the IR budget read both levels' sign-off folders
  wait "$tile_checks_pid"
  step flat-timing keyed_check flat-timing "signoff-cmu_tile signoff-cmu" "$(ls scripts/flat_*.tcl)" make flat-timing
  step ir-budget keyed_check ir-budget "signoff-cmu_tile signoff-cmu" "scripts/ir_budget.py" \
    python3 scripts/ir_budget.py --tile build/signoff/cmu_tile/report.json --top build/signoff/cmu/report.json

  wait "$top_eco_pid"
  step top-eco-signoff keyed_signoff signoff/cmu_eco.toml "top-eco" "${release[@]}"
  wait "$tile_eco_signoff_pid"
  step eco-flat-timing keyed_check eco-flat-timing "signoff-cmu_tile_eco signoff-cmu_eco" "$(ls scripts/flat_*.tcl)" \
    make flat-timing FLAT_TILE_DIR="$PWD/build/signoff/cmu_tile_eco" \
    FLAT_TOP_DIR="$PWD/build/signoff/cmu_eco" FLAT_TILE_VIEWS="$PWD/build/cmu_tile/views-eco" \
    FLAT_WORK="$PWD/build/checks/flat-eco" FLAT_SDC="$PWD/eco/cmu_eco.sdc"
  step eco-ir-budget keyed_check eco-ir-budget "signoff-cmu_tile_eco signoff-cmu_eco" "scripts/ir_budget.py" \
    python3 scripts/ir_budget.py --tile build/signoff/cmu_tile_eco/report.json --top build/signoff/cmu_eco/report.json
  wait "$top_checks_pid"
  step handoff make handoff
  for name in tile-checks tile-eco tile-eco-signoff top-eco top-checks; do
    echo "==== log of group $name"
    cat "$logs/$name.log"
  done
  python3 scripts/stage.py list
fi

passed=$(grep -c '^pass ' "$results")
failed=$(grep -c '^FAIL ' "$results")
echo
if [ "$failed" -ne 0 ]; then
  echo "failed: $(sed -n 's/^FAIL //p' "$results" | tr '\n' ' ')"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
