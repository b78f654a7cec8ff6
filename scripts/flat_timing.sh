#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: $0 [--top DIR] [--partition DIR] [--out DIR] [--modes LIST] [--corners LIST] [--time-limit SECONDS]
  [--jobs N] [--without-top-spef] [--sdc FILE]
  DIR holds a level's sign-off outputs: layout/final.v and parasitics/CORNER.spef"

top=build/signoff/jet_trigger
partition=build/signoff/jet_finder
out=build/flat
all_modes="func mbist shift"
all_corners="ss_100C_1v60 ff_n40C_1v95"
modes=$all_modes
corners=$all_corners
top_spef=yes
sdc=constraints/jet_trigger.sdc
time_limit=3600
jobs=3
while [ $# -gt 0 ]; do
  case $1 in
    --top) top=$2; shift 2 ;;
    --partition) partition=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --time-limit) time_limit=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --without-top-spef) top_spef=no; shift ;;
    --sdc) sdc=$2; shift 2 ;;
    *) echo "$usage"; exit 2 ;;
  esac
done

# libraries by corner, where the SRAM copies hold the typical view under each corner's name
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib
declare -A role=([ss_100C_1v60]=slow [ff_n40C_1v95]=fast)
libraries() {
  echo -n "$kit/sky130_fd_sc_hd__$1.lib"
  for sram in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
    echo -n " build/views/sram/${sram}_${role[$1]}.lib"
  done
}

# inputs
missing=()
for tool in sta timeout; do
  command -v $tool > /dev/null || missing+=("tool $tool")
done
inputs=("$top/layout/final.v" "$partition/layout/final.v" "$sdc" /opt/signoff/sdc.tcl)
for mode in $modes; do
  if [[ " $all_modes " != *" $mode "* ]]; then
    echo "unknown mode $mode"
    exit 2
  fi
done
for corner in $corners; do
  if [ -z "${role[$corner]:-}" ]; then
    echo "unknown corner $corner"
    exit 2
  fi
  inputs+=($(libraries $corner) "$partition/parasitics/$corner.spef")
  if [ $top_spef = yes ]; then
    inputs+=("$top/parasitics/$corner.spef")
  fi
done
for input in "${inputs[@]}"; do
  [ -f "$input" ] || missing+=("$input")
done
if [ ${#missing[@]} -gt 0 ]; then
  printf 'FAIL  inputs  missing %s\n' "${missing[@]}"
  echo "flat_timing: 0 passed, ${#missing[@]} failed"
  exit 1
fi

# One sta session for each mode and corner, on one thread each and three at a time unless --jobs says otherwise. A
# session reads one mode, because constraints once read stay, and the port-budget procedures that the SDC sources
# refuse a second mode's input delays.
session() {
  local mode=$1 corner=$2
  local dir=$out/$mode/$corner
  rm -rf "$dir"
  mkdir -p "$dir"
  local top_parasitics=""
  if [ $top_spef = yes ]; then
    top_parasitics=$top/parasitics/$corner.spef
  fi
  local start=$SECONDS
  SIGNOFF_MODE=$mode FLAT_CORNER=$corner FLAT_ROLE=${role[$corner]} FLAT_OUT=$dir FLAT_LIBERTY="$(libraries $corner)" \
    FLAT_TOP_NETLIST=$top/layout/final.v FLAT_PARTITION_NETLIST=$partition/layout/final.v \
    FLAT_TOP_SPEF=$top_parasitics FLAT_PARTITION_SPEF=$partition/parasitics/$corner.spef \
    FLAT_SDC=$sdc FLAT_SRAM_TABLE=$out/sram_slack.txt \
    timeout $time_limit sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl > "$dir/sta.log" 2>&1
  echo $? > "$dir/status"
  echo $((SECONDS - start)) > "$dir/seconds"
}

mkdir -p "$out"
rm -f "$out/sram_slack.txt"
running=0
for corner in $corners; do
  for mode in $modes; do
    session $mode $corner &
    running=$((running + 1))
    if [ $running -ge $jobs ]; then
      wait -n
      running=$((running - 1))
    fi
  done
done
wait

# verdicts of each session, which must have run to its end
passed=0
failed=0
for corner in $corners; do
  for mode in $modes; do
    dir=$out/$mode/$corner
    status=$(cat "$dir/status")
    echo
    echo "== $mode at $corner, $(cat "$dir/seconds") s, log $dir/sta.log"
    grep -v -E '^Warning [0-9]+: .* Creating black box' "$dir/sta.log"
    session_passed=$(grep -c '^pass  ' "$dir/sta.log")
    session_failed=$(grep -c '^FAIL  ' "$dir/sta.log")
    passed=$((passed + session_passed))
    failed=$((failed + session_failed))
    if [ "$status" = 124 ]; then
      echo "FAIL  session/$mode/$corner  time-out after $time_limit s"
      failed=$((failed + 1))
    elif ! grep -q "^flat timing session $mode $corner complete with $session_failed failures$" "$dir/sta.log"; then
      echo "FAIL  session/$mode/$corner  ended early with status $status"
      failed=$((failed + 1))
    elif [ "$status" != $((session_failed > 0)) ]; then
      echo "FAIL  session/$mode/$corner  exit status $status with $session_failed failures"
      failed=$((failed + 1))
    elif grep -q '^Error' "$dir/sta.log"; then
      echo "FAIL  session/$mode/$corner  the log has errors"
      failed=$((failed + 1))
    fi
  done
done

if [ -f "$out/sram_slack.txt" ]; then
  echo
  cat "$out/sram_slack.txt"
fi

echo
status=0
if [ $top_spef = no ]; then
  echo "The top had no SPEF, so this development run does not count."
  status=1
fi
if [ "$sdc" != constraints/jet_trigger.sdc ]; then
  echo "The constraints were $sdc, so this run does not count as the check."
  status=1
fi
if [ "$modes" != "$all_modes" ] || [ "$corners" != "$all_corners" ]; then
  echo "Only $modes at $corners were run, so this run does not count as the check."
  status=1
fi
echo "flat_timing: $passed passed, $failed failed"
if [ $failed -gt 0 ]; then
  status=1
fi
exit $status
