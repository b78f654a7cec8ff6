#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${BENCH_BUILD:-build/tb}
rtl=${BENCH_RTL:-rtl}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
period=12.475

runs=(
  "+test=workload"
  "+test=datapath"
  "+test=axi"
  "+test=resets"
  "+test=phase"
  "+test=accepts"
  "+test=mbist"
  "+test=mbist_fault +ram_fault=u_latency_ram2"
  "+test=mbist_fault +ram_fault=u_readout_ram1"
  "+test=mbist_fault +ram_fault=u_latency_ram0 +ram_fault_port=1"
  "+test=readout"
  "+test=protocol"
)
if [ $# -gt 0 ]; then
  runs=()
  for name in "$@"; do
    case "$name" in
      +*) runs+=("$name") ;;
      *) runs+=("+test=$name") ;;
    esac
  done
fi

mkdir -p "$build"
package=$rtl/jet_pkg.sv
case_arguments=""

# Another setting of the sizing parameter builds from a copy of the package, with test vectors made for it.
if [ -n "${CANDIDATES:-}" ]; then
  package=$build/jet_pkg.sv
  sed "s/parameter int CANDIDATES = [0-9]*;/parameter int CANDIDATES = $CANDIDATES;/" "$rtl/jet_pkg.sv" > "$package"
  if ! grep -q "parameter int CANDIDATES = $CANDIDATES;" "$package"; then
    echo "CANDIDATES=$CANDIDATES was not set in $package"
    exit 1
  fi
  rm -rf "$build/cases"
  if ! python3 model/generate_cases.py --candidates "$CANDIDATES" --output "$build/cases" > "$build/cases.log" 2>&1; then
    echo "test vectors for CANDIDATES=$CANDIDATES failed, see $build/cases.log"
    exit 1
  fi
  case_arguments="+cases=$build/cases"
  echo "sizing parameter CANDIDATES = $CANDIDATES"
fi

sources=("$package" $(ls "$rtl"/*.sv | grep -v '/jet_pkg.sv$') tb/jet_reference_pkg.sv tb/models/*.sv tb/jet_trigger_tb.sv)

# the kit's cell models need FUNCTIONAL and a zero unit delay to build under Verilator
echo "building $build/Vjet_trigger_tb"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --timescale 1ns/1ps \
    -DFUNCTIONAL -DUNIT_DELAY=#0 --top-module jet_trigger_tb -Mdir "$build/obj" -o Vjet_trigger_tb \
    "${sources[@]}" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$build/build.log" 2>&1; then
  grep -E '%Error' "$build/build.log" | head -20
  echo "build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$build/$(echo "$name" | tr '=,' '_-').log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$build/obj/Vjet_trigger_tb" $run $case_arguments "+period_ns=$period" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v -e '^- ' -e '^$' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    passed=$((passed + 1))
    printf '%-48s PASS  %6.1f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-48s FAIL  %6.1f s  %s\n' "$name" "$seconds" "$(grep -m 1 -e '^ERROR' -e '%Error' "$log")"
  fi
  grep '^FIGURE' "$log" | sed 's/^/    /'
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
