#!/bin/bash
# The antenna check of the partition's edge nets on the routed layout, and on a damaged partition on which it must
# fail.
set -uo pipefail
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

top=$(realpath -m "${1:-build/jet_trigger/results/sky130hd/jet_trigger/base/6_final.odb}")
partition=$(realpath -m "${2:-build/jet_finder/results/sky130hd/jet_finder/base/6_final.odb}")
out=$(realpath -m "${3:-build/antenna_boundary}")
mkdir -p "$out"

# $1 case, $2 partition database
check() {
  rm -f "$out/$1.txt"
  TOP_DATABASE=$top PARTITION_DATABASE=$2 REPORT=$out/$1.txt \
    openroad -exit -no_init scripts/antenna_boundary.tcl > "$out/$1.log" 2>&1
}

# $1 case
completed() {
  grep -q '^antenna_boundary: \(PASS\|FAIL\), [0-9]' "$out/$1.log" && tail -1 "$out/$1.txt" | grep -q '^nets checked [1-9]'
}

status=0
check routed "$partition"
if completed routed; then
  echo "reported: routed layout, $(grep -m1 '^antenna_boundary: ' "$out/routed.log" | cut -d ' ' -f 2-)"
else
  grep '^antenna_boundary: ' "$out/routed.log"
  echo "FAIL: routed layout not checked, see $out/routed.log"
  status=1
fi

# a 400 um met3 stub on grid_tower[2] inside the partition
DATABASE=$partition DAMAGED=$out/damaged_partition.odb \
  openroad -exit -no_init scripts/damage_antenna_boundary.tcl > "$out/damage.log" 2>&1
if [ $? -ne 0 ] || [ ! -f "$out/damaged_partition.odb" ]; then
  echo "FAIL: no damaged copy, see $out/damage.log"
  exit 1
fi
check damaged "$out/damaged_partition.odb"
damaged_status=$?
touch "$out/routed.txt"
new_lines=$(grep -P '\t[^\t]*/grid_tower\[2\]\tmet3\t' "$out/damaged.txt" 2> /dev/null | grep -vxFf "$out/routed.txt")
if [ $damaged_status -ne 0 ] && completed damaged && [ -n "$new_lines" ]; then
  echo "pass: damaged copy fails on grid_tower[2]"
  echo "$new_lines"
else
  grep '^antenna_boundary: ' "$out/damaged.log"
  echo "FAIL: damaged copy does not fail on grid_tower[2]"
  status=1
fi
exit $status
