#!/usr/bin/env bash
# Probes of scripts/compare_builds.py --dump on a built tile: the check is
# seen to fail on a database with one instance moved (DEF differs) and on
# one with one global-route guide removed (guides differ, DEF the same),
# and to pass on a database written again unchanged. The fourth probe
# shows the check's limit: a block property added, which neither the DEF
# nor the guides carry, is reported as a difference in the bytes alone.
#
# tests/compare_builds/probe.sh BUILD  (BUILD holds cmu_tile/results/asap7/cmu_tile/base/5_1_grt.odb)
set -u
build=${1:?usage: probe.sh BUILD}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
grt="$build/cmu_tile/results/asap7/cmu_tile/base/5_1_grt.odb"
[ -f "$grt" ] || { echo "probe: FAIL: no $grt"; exit 1; }
work=$(mktemp -d /tmp/compare_probe.XXXXXX)
trap 'rm -rf "$work"' EXIT
for side in a b; do mkdir -p "$work/$side/cmu_tile/results/asap7/cmu_tile/base"; done
place() { echo "$work/$1/cmu_tile/results/asap7/cmu_tile/base/probe.odb"; }
failures=0

# Writes the database with one change, made by the Tcl given
edit() {
  cat > "$work/edit.tcl" <<TCL
read_db $grt
set block [ord::get_db_block]
$1
write_db $2
TCL
  openroad -exit -no_init -threads 1 "$work/edit.tcl" > "$work/edit.log" 2>&1 \
    || { echo "probe: FAIL: the edit did not run"; cat "$work/edit.log"; exit 1; }
}

# expect NAME STATUS: runs the check on a/ and b/ and wants that exit status
expect() {
  python3 "$root/scripts/compare_builds.py" "$work/a" "$work/b" --level cmu_tile/base --dump > "$work/out.txt" 2>&1
  status=$?
  sed 's/^/  | /' "$work/out.txt"
  if [ "$status" -eq "$2" ]; then echo "probe $1: pass (exit $status)"; else echo "probe $1: FAIL (exit $status, wanted $2)"; failures=$((failures + 1)); fi
}

# 1. The database written again with nothing changed, beside the original
cp "$grt" "$(place a)"
edit "" "$(place b)"
expect "rewritten, nothing changed" 0

# 2. One instance moved by one site: the DEF differs
edit 'set inst [lindex [$block getInsts] 100]
set loc [$inst getLocation]
$inst setLocation [expr {[lindex $loc 0] + 54}] [lindex $loc 1]
puts "moved [$inst getName]"' "$(place b)"
expect "one instance moved" 1

# 3. One guide removed: the DEF is the same, the guides differ
edit 'foreach net [$block getNets] { set guides [$net getGuides]; if {[llength $guides] > 1} { odb::dbGuide_destroy [lindex $guides 0]; puts "guide removed from [$net getName]"; break } }' "$(place b)"
expect "one guide removed" 1

# 4. A property added to the block: the bytes differ, the dump does not
edit 'odb::dbIntProperty_create $block probe_property 1' "$(place b)"
expect "a block property added (the limit)" 0
grep -q "differs in its bytes alone" "$work/out.txt" \
  || { echo "probe a block property added: FAIL (not reported as bytes alone)"; failures=$((failures + 1)); }

echo "probe: $failures failed"
[ "$failures" -eq 0 ]
