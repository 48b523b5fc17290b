#!/bin/bash
# Run by make grid-compare, which puts the flow's settings in the environment
set -eu
name=$1
grid_script=$2
placed=$3
power=$4
out=build/grid/$name
openroad=(openroad -exit -no_init -threads "$NUM_CORES")

mkdir -p "$out/scan" "$out/pdn" "$out/place" "$out/groute"
: > "$out/times.txt"

step() {
  local start=$SECONDS
  "$@"
  echo "$((SECONDS - start)) s: ${*: -1}" >> "$out/times.txt"
}

# GRID ON THE PLACEMENT
# The placed cells keep their places, the supply wiring is built again by the grid script
step env ODB="$placed" OUT="$out/scan/scan.odb" "${openroad[@]}" scripts/grid_strip.tcl > "$out/scan/strip.log" 2>&1
step env BUILD_DIR="$out" STAGE_DIR="$out/pdn" "${openroad[@]}" "$grid_script" > "$out/pdn/pdn.log" 2>&1
ln -sf ../pdn/pdn.odb "$out/place/place.odb"
step env ODB="$out/pdn/pdn.odb" DUMP="$out/pdn/boxes.txt" "${openroad[@]}" scripts/grid_stats.tcl > "$out/pdn/stats.log" 2>&1
python3 scripts/grid_tracks.py "$out/pdn/boxes.txt" > "$out/pdn/tracks.txt"

# GLOBAL ROUTE
# The stage's own script, which stops with an error on overflow after writing its report
step env BUILD_DIR="$out" STAGE_DIR="$out/groute" "${openroad[@]}" flow/groute.tcl > "$out/groute/groute.log" 2>&1 ||
  echo "global route of $name stopped, see $out/groute/groute.log"
step env ODB="$out/groute/groute.odb" OUT_DIR="$out/heat" QT_QPA_PLATFORM=offscreen \
  openroad -gui -exit -no_init -threads "$NUM_CORES" scripts/grid_congestion.tcl > "$out/heat.log" 2>&1
python3 scripts/grid_congestion.py "$out/heat" "$out/pdn/boxes.txt" > "$out/congestion.txt"

# IR DROP
step env ODB="$out/pdn/pdn.odb" OUT_DIR="$out/ir" "${openroad[@]}" scripts/grid_ir.tcl > "$out/ir.log" 2>&1
python3 scripts/grid_ir_summary.py "$out/ir" "$out/pdn/boxes.txt" "$power" > "$out/ir.txt"

grep -v "^\[" "$out/pdn/stats.log" | grep -E "^(VDD|VSS) "
cat "$out/pdn/tracks.txt" "$out/groute/groute.rpt" "$out/congestion.txt" "$out/ir.txt" "$out/times.txt"
