#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/signoff/jet_finder/layout/final.v}
out=build/sim_checks/bad_input
mkdir -p $out
status=0

# good inputs
if scripts/scan_shift_simulation.sh --level jet_finder --partition "$netlist" --out $out/scan > $out/scan.log 2>&1; then
  echo "pass: scan shift passes on $netlist"
else
  echo "FAIL: scan shift fails on $netlist, see $out/scan.log"
  status=1
fi
if scripts/four_state_simulation.sh --out $out/four_state > $out/four_state.log 2>&1; then
  echo "pass: four-state simulation passes on rtl"
else
  echo "FAIL: four-state simulation fails on rtl, see $out/four_state.log"
  status=1
fi

# Damaged netlists. The first flop of a chain is the one whose scan input is the scan_in port, or the net of the
# port's input buffer.
damage_netlist() {
  python3 - "$netlist" "$1" "$2" <<'EOF'
import re
import sys

source, target, damage = sys.argv[1:]
statements = open(source).read().split(";")


def first_flop(chain):
    port = f"scan_in[{chain}]"
    buffer = re.search(r"\.A\(" + re.escape(port) + r"\),\s*\.X\(([^()\s]+)\)", ";".join(statements))
    net = buffer.group(1) if buffer else port
    pattern = re.compile(r"\.SCD\(" + re.escape(net) + r"\)")
    hits = [index for index, statement in enumerate(statements) if pattern.search(statement)]
    if len(hits) != 1:
        sys.exit(f"no single flop takes scan data from {net}")
    return hits[0], net


if damage == "swap":
    first, first_net = first_flop(0)
    second, second_net = first_flop(2)
    statements[first] = statements[first].replace(f".SCD({first_net})", f".SCD({second_net})")
    statements[second] = statements[second].replace(f".SCD({second_net})", f".SCD({first_net})")
    print("chains 0 and 2 exchange their first flops' scan inputs")
else:
    flop, _ = first_flop(1)
    statements[flop] = re.sub(r"\.SCE\([^()]*\)", ".SCE(1'b0)", statements[flop])
    print("the first flop of chain 1 has its scan enable tied low")
open(target, "w").write(";".join(statements))
EOF
}

# name, log, a line that the failure must print, exit status
expect_failure() {
  if [ "$4" -ne 0 ] && grep -qE "$3" "$2"; then
    echo "pass: $1 fails: $(grep -m 1 -E "$3" "$2")"
  else
    echo "FAIL: $1 is not caught, see $2"
    status=1
  fi
}

# two chain segments swapped, which the trace finds
if damage_netlist $out/swapped.v swap; then
  scripts/scan_shift_simulation.sh --level jet_finder --partition $out/swapped.v --out $out/scan_swapped \
    > $out/scan_swapped.log 2>&1
  expect_failure "netlist with swapped segments" $out/scan_swapped.log '^FAIL: chain 0 ends at scan_out\[2\]' $?
else
  echo "FAIL: could not damage $netlist"
  status=1
fi

# a flop that leaves its chain in shift, which only the simulation finds
if damage_netlist $out/no_enable.v enable; then
  scripts/scan_shift_simulation.sh --level jet_finder --partition $out/no_enable.v --out $out/scan_no_enable \
    > $out/scan_no_enable.log 2>&1
  result=$?
  if grep -q '^FAIL: chain' $out/scan_no_enable.log; then
    echo "FAIL: the trace, not the simulation, rejects the netlist without scan enable"
    status=1
  fi
  expect_failure "netlist without one scan enable" $out/scan_no_enable.log '^chain  1 .* FAIL ' $result
else
  echo "FAIL: could not damage $netlist"
  status=1
fi

# damaged RTL: the AXI write response valid without its reset
rm -rf $out/rtl
cp -r rtl $out/rtl
perl -0pi -e 's/(if \(!reset_n\) begin\n(?:\s*\S.*\n)*?)\s*s_axi_bvalid <= 1.b0;\n/$1/' $out/rtl/jet_axi_slave.sv
if cmp -s rtl/jet_axi_slave.sv $out/rtl/jet_axi_slave.sv; then
  echo "FAIL: could not remove the reset of s_axi_bvalid"
  status=1
else
  scripts/four_state_simulation.sh --rtl $out/rtl --out $out/four_state_damaged > $out/four_state_damaged.log 2>&1
  expect_failure "RTL without the reset of s_axi_bvalid" $out/four_state_damaged.log 's_axi_bvalid = x' $?
fi

# damaged RTL: the blocks kept unreduced at CANDIDATES above 8 left undriven, which only a bench run at such a setting
# shows, since at 8 every block is reduced
rm -rf $out/rtl_keep
cp -r rtl $out/rtl_keep
sed -i '/assign candidate_next\[index-REDUCED_PAIRS\] = block\[index\];/d' $out/rtl_keep/jet_finder_candidate_select.sv
if cmp -s rtl/jet_finder_candidate_select.sv $out/rtl_keep/jet_finder_candidate_select.sv; then
  echo "FAIL: could not remove the kept blocks' assignment"
  status=1
else
  BENCH_RTL=$out/rtl_keep BENCH_BUILD=$out/tb_keep CANDIDATES=16 tb/run.sh datapath > $out/bench_keep.log 2>&1
  expect_failure "RTL without the kept blocks at CANDIDATES 16" $out/bench_keep.log 'FAIL .*ERROR cycle [0-9]+: list of grid' $?
fi

exit $status
