#!/usr/bin/env bash
# Four-state reset check of cmu
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

rtl=$root/rtl
netlist=
tile_netlist=
out=
timeout=900
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$(cd "$2" && pwd); shift 2 ;;
    --netlist) netlist=$(realpath -ms "$2"); shift 2 ;;
    --tile-netlist) tile_netlist=$(realpath -ms "$2"); shift 2 ;;
    --out) out=$2; shift 2 ;;
    --timeout) timeout=$2; shift 2 ;;
    *) echo "fourstate: unknown argument $1"; exit 2 ;;
  esac
done
if [ "${netlist:+set}" != "${tile_netlist:+set}" ]; then
  echo "fourstate: --netlist and --tile-netlist go together"
  exit 2
fi
if [ -z "$out" ]; then
  out=$root/build/checks/fourstate${netlist:+-netlist}
fi

platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
cells=$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
for tool in iverilog vvp; do
  command -v $tool >/dev/null || { echo "fourstate: $tool not found"; exit 1; }
done
if [ -n "$netlist" ]; then
  inputs=("$netlist" "$tile_netlist")
else
  inputs=("$cells" "$rtl/cmu_pkg.sv")
fi
for file in "$root/model/fakeregfile_64x64.v" "$root/tb/cmu_fourstate_tb.sv" "${inputs[@]}"; do
  [ -f "$file" ] || { echo "fourstate: missing $file"; exit 1; }
done
mkdir -p "$out"

# Compile the RTL as it stands, package first. The one construct that Icarus
# lacks is the bank-request assertion of cmu_tile, a concurrent assertion,
# which -gsupported-assertions leaves out. The clock-gate cell comes from the
# kit's model of its sequential cells.
if [ -z "$netlist" ]; then
  sources=("$rtl/cmu_pkg.sv")
  for file in "$rtl"/cmu*.sv; do
    [ "$file" = "$rtl/cmu_pkg.sv" ] || sources+=("$file")
  done
  models=("$cells")
  echo "fourstate: compiling ${#sources[@]} RTL files from $rtl"
fi

# Compile the netlists with the cell models of the scan shift simulation,
# renamed for each VT and with 50 ps from clock to output. Without that
# delay a flop behind a deeper clock tree takes its neighbour's new value
# in the same time step.
if [ -n "$netlist" ]; then
  sources=("$netlist" "$tile_netlist")
  models_list=$(python3 "$root/scripts/fourstate_netlist.py" models --out "$out/cells" "${sources[@]}") \
    || { echo "fourstate: no cell models for the netlists"; exit 1; }
  mapfile -t models <<< "$models_list"
  echo "fourstate: compiling $netlist and $tile_netlist"
fi

start=$SECONDS
iverilog -g2012 -gsupported-assertions -s cmu_fourstate_tb -o "$out/cmu_fourstate.vvp" \
  "$root/tb/cmu_fourstate_tb.sv" "${sources[@]}" "$root/model/fakeregfile_64x64.v" "${models[@]}" \
  > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; echo "fourstate: compile failed"; exit 1; }
grep -v "sorry: ifnone with an edge-sensitive path" "$out/compile.log" || true
echo "fourstate: compiled in $((SECONDS - start)) s"

# Run a one-edge reset pulse at an aclk edge and at an edge without one,
# then a reset of eight edges. The three runs go side by side, each in a
# vvp of its own, and are judged in this order once all have ended.
runs=("1 5" "1 6" "8 5")

# Stop a netlist run at the time limit, because a run in which X spreads
# is many times slower than a clean one. Line buffering keeps the errors
# of a stopped run in its log.
runner=(vvp -n)
if [ -n "$netlist" ]; then
  runner=(timeout "$timeout" stdbuf -oL vvp -n)
fi
start=$SECONDS
for run in "${runs[@]}"; do
  set -- $run
  name=reset$1_edge$2
  log=$out/$name.log
  rm -f "$log" "$log.code"
  echo "fourstate: run $name"
  (
    code=0
    "${runner[@]}" "$out/cmu_fourstate.vvp" +reset_cycles=$1 +reset_edge=$2 > "$log" 2>&1 || code=$?
    echo $code > "$log.code"
  ) &
done
wait
elapsed=$((SECONDS - start))

status=0
for run in "${runs[@]}"; do
  set -- $run
  name=reset$1_edge$2
  log=$out/$name.log
  code=$(cat "$log.code" 2>/dev/null || echo missing)
  if [ "$code" = 0 ] && grep -qx "FOURSTATE PASS" "$log"; then
    result=pass
  else
    result=FAIL
    status=1
  fi
  sed -n '/^port /,/^$/p' "$log"
  grep "ERROR\|FOURSTATE" "$log" | head -n 20
  if [ -n "$netlist" ] && [ "$code" = 124 ]; then
    echo "fourstate: $name stopped after $timeout s"
  fi
  echo "fourstate: $name $result (exit $code, $elapsed s for the three runs side by side, log $log)"

  # name the cell behind each unknown output bit
  if [ -n "$netlist" ] && [ $result = FAIL ]; then
    python3 "$root/scripts/fourstate_netlist.py" drivers --log "$log" "${sources[@]}" \
      | sed 's/^/fourstate: /' || true
  fi
done

if [ $status -ne 0 ]; then
  echo "fourstate: FAIL"
  exit 1
fi
echo "fourstate: PASS"
