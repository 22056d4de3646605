#!/usr/bin/env bash
# The testbench on the RTL from many power-up states: all ones and random starts 1 to N, in Verilator, with the
# kit's cell models for the cells that the RTL instantiates (or the sources given after TEST in place of the RTL).
# Every run must print BENCH PASS and no error.
#   scripts/bench_starts.sh WORK DESIGN_JSON STARTS TEST [SOURCES...]
# A netlist is not run this way: with the kit's Verilog cell models, Verilator changed the register port's outputs
# between aclk edges on the synthesized netlist (run 013). Sign-off's gate-level simulation takes its models from
# Liberty.
# A failed build, a run that times out or a run without BENCH PASS fails the check.
set -uo pipefail

work=$1
design=$2
starts=$3
test_name=$4
shift 4

cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
read -r period files bench <<<"$(python3 - "$design" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
print(design["clocks"][0]["period_ns"], ",".join(design["files"]), ",".join(design["bench"]["files"]))
PY
)"
[ -n "$bench" ] || { echo "FAIL no bench files in $design"; exit 1; }
if [ $# -gt 0 ]; then
  sources=("$@")
else
  sources=("$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" ${files//,/ })
fi
for source in "${sources[@]}"; do
  [ -f "$source" ] || { echo "BENCH-STARTS FAIL: no source $source"; exit 1; }
done

rm -rf "$work"
mkdir -p "$work"
start=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 8 --Mdir "$work/obj" \
  --top-module knn_scorer_tb -o bench \
  -DFUNCTIONAL -DUNIT_DELAY= models/fakeram_256x64.sv "${sources[@]}" ${bench//,/ } > "$work/build.log" 2>&1 \
  || { tail -n 20 "$work/build.log"; echo "BENCH-STARTS FAIL: the bench does not build"; exit 1; }
echo "built in $(( $(date +%s) - start )) s"

run_start() {
  local name=$1
  local draw=$2
  timeout 120 "$work/obj/bench" "+test=$test_name" "+period_ns=$period" $draw > "$work/run.$name.log" 2>&1
}

pids=()
names=()
for index in ones $(seq 1 "$starts"); do
  if [ "$index" = ones ]; then draw="+verilator+rand+reset+1"; else draw="+verilator+rand+reset+2 +verilator+seed+$index"; fi
  run_start "$index" "$draw" &
  pids+=($!)
  names+=("$index")
  if [ ${#pids[@]} -ge 8 ]; then wait "${pids[0]}"; pids=("${pids[@]:1}"); fi
done
wait

failed=0
for index in "${names[@]}"; do
  log="$work/run.$index.log"
  if ! grep -q "^BENCH PASS$" "$log" || grep -q -E "BENCH FAIL|%Error|^ERROR" "$log"; then
    failed=$((failed + 1))
    echo "start $index fails: $(grep -m 2 -E '^ERROR|BENCH FAIL|%Error' "$log" | tr '\n' ' ')"
  fi
done
echo "test $test_name at $period ns from ${#names[@]} starts (all ones and random 1 to $starts): $(( ${#names[@]} - failed )) pass, $failed fail"
if [ $failed -eq 0 ]; then echo "BENCH-STARTS PASS"; else echo "BENCH-STARTS FAIL"; exit 1; fi
