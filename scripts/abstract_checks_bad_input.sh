#!/bin/bash
# The partition's abstract writer on the routed partition, and on damaged inputs on which it must stop.
set -uo pipefail
cd "$(dirname "$0")/.."

database=${1:-build/jet_finder/results/sky130hd/jet_finder/base/6_final.odb}
out=$PWD/build/abstract_checks
mkdir -p $out

# $(1) case, $(2) folder holding 6_final.odb, then extra make settings
write_abstract() {
  local case=$1 results=$2
  shift 2
  make --no-print-directory -C ${FLOW_HOME:-/opt/orfs/flow} DESIGN_CONFIG=$PWD/flow/jet_finder/config.mk \
    WORK_HOME=$out/$case NUM_CORES=2 run RUN_SCRIPT=$PWD/flow/write_abstract.tcl RUN_LOG_NAME_STEM=abstract \
    CORNERS=slow ABSTRACT_STAGE=6_final RESULTS_DIR=$results VIEW_DIR=$out/$case/views "$@" > $out/$case.log 2>&1
}

status=0
if write_abstract routed $(dirname $PWD/$database) && grep -q '^write_abstract: 400 input gate areas' $out/routed.log; then
  echo "pass: routed partition, $(grep -m1 '^write_abstract:' $out/routed.log)"
else
  echo "FAIL: routed partition"
  status=1
fi

# an output whose wire climbs above its pin
mkdir -p $out/output_above/results
DATABASE=$database DAMAGED=$out/output_above/results/6_final.odb openroad -exit -no_init scripts/damage_abstract.tcl \
  > $out/damage.log 2>&1 || status=1
write_abstract output_above $out/output_above/results
if grep -q 'write_abstract: output cand_valid reaches its driver through met4' $out/output_above.log; then
  echo "pass: damaged copy stops at cand_valid"
else
  echo "FAIL: damaged copy passes cand_valid"
  status=1
fi

# met3 and met4 twenty times as thick, so the partition's own wire breaks the rule at every input
sed 's/^\(\s*THICKNESS\) 0\.8 ;/\1 16 ;/' ${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/sky130hd}/lef/sky130_fd_sc_hd.tlef \
  > $out/thick_metal.tlef
write_abstract thick_metal $(dirname $PWD/$database) TECH_LEF=$out/thick_metal.tlef
if grep -q "write_abstract: the partition's wire at input .* alone breaks the antenna rule" $out/thick_metal.log; then
  echo "pass: thick metal stops at $(grep -o 'input [^ ]*' $out/thick_metal.log | head -1)"
else
  echo "FAIL: thick metal passes"
  status=1
fi
exit $status
