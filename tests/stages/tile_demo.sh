#!/usr/bin/env bash
# The content keys on the tile through placement (make legal-tile), in
# fresh clones of this checkout's HEAD with one build folder kept between
# them:
#   1. an empty build folder: every stage runs;
#   2. a fresh clone that keeps the build folder: nothing runs;
#   3. touch on every file of the clone: nothing runs;
#   4. a one-byte change to the global placement's hook: that stage and
#      the one after it run, synthesis and floorplan are taken as made;
#   5. the floorplan's stored key corrupted by hand: the check that
#      nothing runs fails, and the floorplan and both placement stages run.
# Usage: tests/stages/tile_demo.sh BUILD_FOLDER [THREADS]
set -uo pipefail
build=${1:?usage: tile_demo.sh BUILD_FOLDER [THREADS]}
threads=${2:-4}
origin=$(cd "$(dirname "$0")/../.." && pwd)
commit=$(git -C "$origin" rev-parse HEAD)
clone=$build.clone
failures=0

fresh_clone() {
  rm -rf "$clone"
  git clone -q "$origin" "$clone" && git -C "$clone" checkout -q "$commit" && ln -s "$build" "$clone/build"
}

# run make legal-tile in the clone; print which stages ran and which were taken
place() {
  local log=$build.case$1.log
  (cd "$clone" && make --no-print-directory legal-tile TILE_CORES="$threads") > "$log" 2>&1
  local status=$?
  ran=$(sed -n 's/^stage \(tile-[a-z-]*\): runs.*/\1/p' "$log" | tr '\n' ' ')
  taken=$(sed -n 's/^stage \(tile-[a-z-]*\): taken as made.*/\1/p' "$log" | tr '\n' ' ')
  echo "case $1: make legal-tile status $status; ran: ${ran:-none}; taken as made: ${taken:-none}"
  grep '^stage tile-' "$log" | sed 's/^/  /'
  return $status
}

expect() {
  local label=$1 wanted=$2
  if [ "$ran" = "$wanted" ]; then
    echo "pass: $label"
  else
    echo "FAIL: $label (ran: ${ran:-none}; expected: ${wanted:-none})"
    failures=$((failures + 1))
  fi
}

echo "tile_demo: commit $commit, $threads threads, build folder $build, $(date -u '+%Y-%m-%d %H:%M:%S') UTC"
rm -rf "$build"
mkdir -p "$build"

fresh_clone
start=$SECONDS
place 1
expect "1. an empty build folder runs every stage" "tile-synth tile-floorplan tile-place-gp tile-place-dp "
echo "  ($((SECONDS - start)) s)"

fresh_clone
place 2
expect "2. a fresh clone that keeps the build folder runs nothing" ""

find "$clone" -path "$clone/.git" -prune -o -type f -exec touch {} +
place 3
expect "3. touch on every file of the clone runs nothing" ""

printf '#' >> "$clone/flow/cmu_tile/post_global_place.tcl"
start=$SECONDS
place 4
expect "4. a one-byte change to post_global_place.tcl runs that stage and the next" "tile-place-gp tile-place-dp "
echo "  ($((SECONDS - start)) s)"

python3 - "$build/cmu_tile/keys/tile-floorplan.json" <<'EOF'
import json, sys
record = json.load(open(sys.argv[1]))
record["key"] = "0" * 64
json.dump(record, open(sys.argv[1], "w"))
EOF
start=$SECONDS
place 5
if [ -z "$ran" ]; then
  echo "FAIL: 5. with the floorplan's key corrupted, the run took every stage as made"
  failures=$((failures + 1))
else
  echo "pass: 5. with the floorplan's key corrupted, the check that nothing runs fails, as it should (ran: $ran)"
fi
expect "5. the floorplan and both placement stages run again" "tile-floorplan tile-place-gp tile-place-dp "
echo "  ($((SECONDS - start)) s)"

rm -rf "$clone"
echo "tile_demo: $failures failed, $(date -u '+%Y-%m-%d %H:%M:%S') UTC"
[ "$failures" -eq 0 ]
