#!/usr/bin/env bash
# Directed benches against the mutants of tests/mutants/. Each patch that names a bench on its "Bench:" line is
# applied to a copy of rtl/, and that bench must fail on the copy and pass on rtl/. A patch whose line says
# "Bench: none" is listed and not run. An argument NAME:BENCH:PLUSARGS runs that bench on that patch instead.
# BENCH_DEFINES, if set, holds -D options for every build (such as -DKNN_LANES_4).
#   [BENCH_DEFINES=...] scripts/mutant_benches.sh WORK DESIGN_JSON [NAME | NAME:BENCH:PLUSARGS]...
# A bench that does not build, a run on rtl/ without BENCH PASS and a mutant that passes its bench fail the check.
set -uo pipefail

work=$1
design=$2
shift 2
read -r -a defines <<<"${BENCH_DEFINES:-}"

cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
read -r period files <<<"$(python3 - "$design" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
print(design["clocks"][0]["period_ns"], ",".join(design["files"]))
PY
)"
[ -n "$files" ] || { echo "MUTANT-BENCHES FAIL: no RTL files in $design"; exit 1; }

# JOBS

names=()
benches=()
plusargs=()
if [ $# -eq 0 ]; then
  set -- $(ls tests/mutants/*.patch | xargs -n 1 basename | sed 's/\.patch$//')
fi
for item in "$@"; do
  IFS=: read -r name bench plusarg <<<"$item"
  patch_file=tests/mutants/$name.patch
  [ -f "$patch_file" ] || { echo "MUTANT-BENCHES FAIL: no patch $patch_file"; exit 1; }
  if [ -z "$bench" ]; then
    line=$(grep -m 1 '^Bench:' "$patch_file") || { echo "MUTANT-BENCHES FAIL: $patch_file has no Bench: line"; exit 1; }
    read -r _ bench plusarg <<<"$line"
    if [ "$bench" = none. ] || [ "$bench" = none ]; then
      echo "not run: $name (${line#Bench: })"
      continue
    fi
  fi
  [ -f "$bench" ] && [ -n "$plusarg" ] || { echo "MUTANT-BENCHES FAIL: $name names no bench file and run"; exit 1; }
  names+=("$name")
  benches+=("$bench")
  plusargs+=("$plusarg")
done
[ ${#names[@]} -gt 0 ] || { echo "MUTANT-BENCHES FAIL: no mutant to run"; exit 1; }

rm -rf "$work"
mkdir -p "$work"

# BUILD AND RUN

# build_and_run FOLDER RTL_DIR BENCH PLUSARGS: writes FOLDER/result, one of pass, fail or broken
build_and_run() {
  local folder=$1 rtl_dir=$2 bench=$3 plusarg=$4
  local top sources=()
  top=$(basename "$bench" .sv)
  for file in ${files//,/ }; do
    sources+=("$rtl_dir/${file#rtl/}")
  done
  mkdir -p "$folder"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
      -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 3 --Mdir "$folder/obj" \
      --top-module "$top" -o bench -DFUNCTIONAL -DUNIT_DELAY= "${defines[@]}" models/fakeram_256x64.sv \
      "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" "${sources[@]}" "$bench" \
      > "$folder/build.log" 2>&1; then
    echo broken > "$folder/result"
    return
  fi
  timeout 120 "$folder/obj/bench" "$plusarg" "+period_ns=$period" +verilator+rand+reset+2 +verilator+seed+1 \
    > "$folder/run.log" 2>&1
  local code=$?
  if [ $code -eq 0 ] && grep -q '^BENCH PASS' "$folder/run.log" && ! grep -q 'BENCH FAIL\|%Error' "$folder/run.log"; then
    echo pass > "$folder/result"
  else
    echo "fail $code" > "$folder/result"
  fi
}

pids=()
for index in "${!names[@]}"; do
  name=${names[$index]}
  mkdir -p "$work/$name"
  cp -r rtl "$work/$name/rtl"
  patch -p1 -s -d "$work/$name" < "tests/mutants/$name.patch" \
    || { echo "MUTANT-BENCHES FAIL: tests/mutants/$name.patch does not apply to rtl/"; exit 1; }
  build_and_run "$work/$name/sim" "$work/$name/rtl" "${benches[$index]}" "${plusargs[$index]}" &
  pids+=($!)
  if [ ${#pids[@]} -ge 4 ]; then wait "${pids[0]}"; pids=("${pids[@]:1}"); fi
done
declare -A reference
for index in "${!names[@]}"; do
  key="${benches[$index]} ${plusargs[$index]}"
  [ -n "${reference[$key]:-}" ] && continue
  reference[$key]=$work/rtl_$index
  build_and_run "$work/rtl_$index" rtl "${benches[$index]}" "${plusargs[$index]}" &
  pids+=($!)
  if [ ${#pids[@]} -ge 4 ]; then wait "${pids[0]}"; pids=("${pids[@]:1}"); fi
done
wait

# VERDICT

status=0
for key in "${!reference[@]}"; do
  result=$(cat "${reference[$key]}/result" 2>/dev/null || echo broken)
  if [ "$result" = pass ]; then
    echo "rtl/ passes $key: $(grep -m 1 '^summary:' "${reference[$key]}/run.log")"
  else
    echo "FAIL rtl/ does not pass $key ($result, ${reference[$key]})"
    status=1
  fi
done
caught=0
for index in "${!names[@]}"; do
  name=${names[$index]}
  folder=$work/$name/sim
  result=$(cat "$folder/result" 2>/dev/null || echo broken)
  case $result in
    fail*)
      caught=$((caught + 1))
      echo "caught $name by ${benches[$index]} ${plusargs[$index]}: $(grep -m 1 'BENCH FAIL' "$folder/run.log"), first: $(grep -m 1 '^ERROR\|watchdog' "$folder/run.log")" ;;
    pass)
      echo "FAIL $name survives ${benches[$index]} ${plusargs[$index]}"
      status=1 ;;
    *)
      echo "FAIL $name: the bench does not build on the mutant ($folder/build.log)"
      status=1 ;;
  esac
done
echo "mutant benches: $caught of ${#names[@]} mutants caught"
exit $status
