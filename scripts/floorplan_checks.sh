#!/bin/bash
# Floorplan and scan checks on the placed partition, and the same check on a damaged copy, which must fail.
set -uo pipefail
cd "$(dirname "$0")/.."

database=${1:-build/jet_finder/results/sky130hd/jet_finder/base/3_place.odb}
out=build/floorplan_checks
mkdir -p $out

check() {
  LEVEL=$1 DATABASE=$2 CONFIG=$3 openroad -exit -no_init scripts/check_floorplan.tcl > "$4" 2>&1
}

status=0
if check jet_finder "$database" flow/jet_finder/config.mk $out/jet_finder.log; then
  echo "pass: placed partition"
else
  echo "FAIL: placed partition"
  status=1
fi
grep -E '^(pass|FAIL)  ' $out/jet_finder.log

# damaged copy: a pin on the wrong side, a flop off its chain, a port buffer away from its pin and the top routing
# layer raised to met5
sed 's/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = met5/' flow/jet_finder/config.mk > $out/damaged.mk
DATABASE=$database DAMAGED=$out/damaged.odb openroad -exit -no_init scripts/damage_floorplan.tcl > $out/damage.log 2>&1 || status=1
check jet_finder $out/damaged.odb $out/damaged.mk $out/damaged.log
for item in routing_layer pin_sides scan_complete; do
  if grep -q "^FAIL  $item " $out/damaged.log; then
    echo "pass: damaged copy fails $item"
  else
    echo "FAIL: damaged copy passes $item"
    status=1
  fi
done
if grep -q '^FAIL  port_buffers .*cand_valid:' $out/damaged.log; then
  echo "pass: damaged copy fails port_buffers at cand_valid"
else
  echo "FAIL: damaged copy passes port_buffers at cand_valid"
  status=1
fi
exit $status
