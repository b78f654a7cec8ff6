#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: $0 [--top DIR] [--partition DIR] [--top-report FILE] [--partition-report FILE] [--without-top-spef]"

top=build/signoff/jet_trigger
partition=build/signoff/jet_finder
top_report=""
partition_report=""
development=()
while [ $# -gt 0 ]; do
  case $1 in
    --top) top=$2; shift 2 ;;
    --partition) partition=$2; shift 2 ;;
    --top-report) top_report=$2; shift 2 ;;
    --partition-report) partition_report=$2; shift 2 ;;
    --without-top-spef) development=(--without-top-spef); shift ;;
    *) echo "$usage"; exit 2 ;;
  esac
done
top_report=${top_report:-$top/report.json}
partition_report=${partition_report:-$partition/report.json}

out=build/flat/bad_input
corner=ss_100C_1v60
rm -rf $out
mkdir -p $out

inputs=($top/layout/final.v $partition/layout/final.v $partition/parasitics/$corner.spef $top_report $partition_report)
if [ ${#development[@]} -eq 0 ]; then
  inputs+=($top/parasitics/$corner.spef)
fi
missing=no
for input in "${inputs[@]}"; do
  if [ ! -f "$input" ]; then
    echo "FAIL: missing $input"
    missing=yes
  fi
done
if [ $missing = yes ]; then
  exit 1
fi

# A damaged level is a copy of its sign-off folder whose other files link to the originals.
copy_level() {
  mkdir -p "$2/layout" "$2/parasitics"
  ln -s "$(realpath "$1/layout/final.v")" "$2/layout/final.v"
  for spef in "$1"/parasitics/*.spef; do
    ln -s "$(realpath "$spef")" "$2/parasitics/$(basename "$spef")"
  done
}

# Puts a chain of delay cells between a net and one pin of one instance in a netlist.
delay_chain() {
  python3 - "$@" <<'EOF'
import re
import sys

netlist, damaged, instance, pin, length = sys.argv[1:6]
text = open(netlist).read()
start = re.search(r"\s" + re.escape(instance) + r"\s+\(", text)
end = text.index(");", start.end())
block = text[start.end():end]
connection = re.search(r"\." + pin + r"\((\\\S+ |[^\s()]+)\s*\)", block)
net = connection.group(1)
block = block[:connection.start(1)] + f"flat_delay_{length}" + block[connection.end(1):]
wires = ""
cells = ""
for index in range(1, int(length) + 1):
    source = net if index == 1 else f"flat_delay_{index - 1}"
    wires += f" wire flat_delay_{index};\n"
    cells += f" sky130_fd_sc_hd__dlygate4sd3_1 flat_delay_cell_{index} (.A({source}), .X(flat_delay_{index}));\n"
text = text[:start.end()] + block + text[end:]
first_wire = text.index("\n wire ") + 1
last = text.rindex("endmodule")
open(damaged, "w").write(text[:first_wire] + wires + text[first_wire:last] + cells + text[last:])
EOF
}

# partition SPEF with every resistance 200 times its extracted value
copy_level $partition $out/resistance/partition
rm $out/resistance/partition/parasitics/$corner.spef
awk '/^\*RES/ { scale = 1; print; next }
     /^\*(END|CAP|CONN)/ { scale = 0 }
     scale && NF == 4 { $4 = $4 * 200 }
     { print }' $partition/parasitics/$corner.spef > $out/resistance/partition/parasitics/$corner.spef

# top netlist with four delay cells ahead of the clock pin of u_finder3
copy_level $top $out/clock/top
rm $out/clock/top/layout/final.v
delay_chain $top/layout/final.v $out/clock/top/layout/final.v u_finder3 clk 4

# top netlist with ten delay cells ahead of the port 0 select of one latency buffer macro
copy_level $top $out/sram/top
rm $out/sram/top/layout/final.v
delay_chain $top/layout/final.v $out/sram/top/layout/final.v '\u_control.u_latency_ram2.u_macro' csb0 10

# top netlist with sixteen delay cells ahead of the clear of one register that the core reset clears
copy_level $top $out/reset/top
rm $out/reset/top/layout/final.v
delay_chain $top/layout/final.v $out/reset/top/layout/final.v '\u_control.u_discarded_counter.count[4]$_DFF_PN0_' RESET_B 16

# partition report with the VDD drop raised to 1.5%, which the flat 3% alone would let pass
python3 - $partition_report $out/partition_report.json <<'EOF'
import json
import re
import sys

report = json.load(open(sys.argv[1]))
for item in report["checks"]["ir"]["items"]:
    if item["name"] == "drop/VDD":
        item["text"] = re.sub(r"^[0-9.eE+-]+ %", "1.5 %", item["text"])
report["figures"]["ir_drop_pct"] = max(1.5, report["figures"]["ir_drop_pct"])
json.dump(report, open(sys.argv[2], "w"))
EOF

# constraints without the clear arcs, and with the collar selects held at 1 in mbist
sed 's/^set ::sta_preset_clear_arcs_enabled 1$/set ::sta_preset_clear_arcs_enabled 0/' constraints/jet_trigger.sdc \
  > $out/without_clear_arcs.sdc
sed 's/^if {$mode eq "func"} {$/if {$mode eq "mbist"} { set_case_analysis 1 $collar_select }\n&/' \
  constraints/jet_trigger.sdc > $out/select_held.sdc
for sdc in without_clear_arcs select_held; do
  if cmp -s constraints/jet_trigger.sdc $out/$sdc.sdc; then
    echo "FAIL: $sdc.sdc equals the constraints"
    exit 1
  fi
done

# the clean inputs and the six damaged ones at the slow corner, three at a time
run() {
  local name=$1 top_dir=$2 partition_dir=$3 modes=$4
  shift 4
  scripts/flat_timing.sh --top $top_dir --partition $partition_dir --out $out/$name --modes "$modes" --corners $corner \
    "${development[@]}" "$@" > $out/$name.log 2>&1
}
run clean $top $partition "func mbist" &
run resistance $top $out/resistance/partition func &
run clock $out/clock/top $partition func &
wait -n
run sram $out/sram/top $partition func &
wait -n
run clear_arcs $top $partition func --sdc $out/without_clear_arcs.sdc &
wait -n
run select $top $partition mbist --sdc $out/select_held.sdc &
wait -n
run reset $out/reset/top $partition func &
wait
python3 scripts/ir_split.py --top $top_report --partition $partition_report > $out/ir_clean.log 2>&1
python3 scripts/ir_split.py --top $top_report --partition $out/partition_report.json > $out/ir_damaged.log 2>&1

# Each damaged input must fail an item that the clean input passes. Where the clean input fails it already (inputs
# from before sign-off), the damaged one must fail it by more, in the direction given.
status=0
figure() {
  sed -E 's/^(pass|FAIL)  \S+  [^0-9-]*(-?[0-9.]+).*/\2/' <<< "$1"
}
judge() {
  local name=$1 item=$2 worse=$3 clean=$4 damaged=$5
  local before after
  before=$(grep -m1 -E "^(pass|FAIL)  $item  " $clean)
  after=$(grep -m1 -E "^(pass|FAIL)  $item  " $damaged)
  echo "clean:   ${before:-no verdict for $item}"
  echo "damaged: ${after:-no verdict for $item}"
  if [ -z "$after" ]; then
    echo "FAIL: the run on $name gave no verdict on $item"
    status=1
  elif [[ $after != FAIL* ]]; then
    echo "FAIL: $name passes $item"
    status=1
  elif [[ $before == pass* ]]; then
    echo "pass: $name fails $item"
  elif [[ $before == FAIL* ]] && awk -v worse=$worse -v before="$(figure "$before")" -v after="$(figure "$after")" \
      'BEGIN { exit !(worse == "higher" ? after > before : after < before) }'; then
    echo "pass: $name fails $item, which the clean input fails already, by more"
  else
    echo "FAIL: $name shows nothing on $item"
    status=1
  fi
}
judge "the partition SPEF with scaled resistances" "setup/func/$corner" lower $out/clean.log $out/resistance.log
judge "the delay chain on u_finder3's clock pin" "skew/$corner" higher $out/clean.log $out/clock.log
judge "the delay chain on a macro's select" "sram/u_control.u_latency_ram2.u_macro/csb0" lower $out/clean.log $out/sram.log
judge "the constraints without clear arcs" "reset_clear/setup/func/$corner" lower $out/clean.log $out/clear_arcs.log
judge "the collar selects held at 1" "collar_select/setup/u_control.u_latency_ram0.u_macro/$corner" lower $out/clean.log \
  $out/select.log
judge "the delay chain on a counter's clear" "reset_assertion/func/$corner" lower $out/clean.log $out/reset.log
judge "the partition report with a 1.5% drop" "ir/partition/VDD" higher $out/ir_clean.log $out/ir_damaged.log
exit $status
