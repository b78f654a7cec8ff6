#!/bin/bash
# Flow checks on the placed partition, and on damaged constraints, which must fail.
set -uo pipefail
cd "$(dirname "$0")/.."

database=${1:-build/jet_finder/results/sky130hd/jet_finder/base/3_place.odb}
out=build/flow_checks
mkdir -p $out
export LIBERTY=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

check() {
  DATABASE=$database SDC=$1 openroad -exit -no_init scripts/check_flow.tcl > "$2" 2>&1
}

status=0
if check constraints/jet_finder.sdc $out/jet_finder.log; then
  echo "pass: placed partition"
else
  echo "FAIL: placed partition"
  status=1
fi
grep -E '^(pass|FAIL)  ' $out/jet_finder.log

# damaged constraints: the candidate outputs lose their delays, and one constraint names a port that does not exist
grep -v 'set_output_delay .*candidate_outputs' constraints/jet_finder.sdc > $out/damaged.sdc
echo 'set_input_delay 1.0 -clock clk [get_ports no_such_port]' >> $out/damaged.sdc
check $out/damaged.sdc $out/damaged.log
for item in sdc_matches unconstrained_endpoints; do
  if grep -q "^FAIL  $item " $out/damaged.log; then
    echo "pass: damaged constraints fail $item"
  else
    echo "FAIL: damaged constraints pass $item"
    status=1
  fi
done
exit $status
