#!/usr/bin/env bash
# Sequential equivalence of a mutated RTL with rtl/ at the ports.
#   tools/eq_mutant.sh PATCH WORK LANES SDC RTL_FILES...
# The patch is applied to a copy of rtl/ in WORK/rtl, the copy is synthesized (WORK/synth), and the synthesized
# netlist is proved equal first to the mutated copy (WORK/eq_self, the synthesis) and then to rtl/ (WORK/eq_rtl),
# with the synthesis stages as hints. The proof against rtl/ compares both designs after the power-up reset:
# rst_n and s_axi_aresetn held low for 8 cycles, as the interface asks, and any inputs after it. The equivalence checker's exit code of each proof is kept in its folder's
# exit_code: 0 proved, 1 a difference, 2 no answer within the budget. The script exits 0 only when both are 0.
set -uo pipefail

patch_file=$(realpath "$1")
work=$2
lanes=$3
sdc=$4
shift 4
rtl_files=("$@")

rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"
patch -p1 -s -d "$work" < "$patch_file" || { echo "FAIL $patch_file does not apply to rtl/"; exit 1; }
if diff -rq rtl "$work/rtl" > /dev/null; then
  echo "FAIL $patch_file changes nothing"
  exit 1
fi
mutant_files=()
for file in "${rtl_files[@]}"; do
  mutant_files+=("$work/$file")
done

mkdir -p "$work/synth"
gatesyn tools/synth.tcl "$work/synth" "$lanes" "$sdc" "${mutant_files[@]}" > "$work/synth/knn_scorer.log" 2>&1 \
  || { tail -n 20 "$work/synth/knn_scorer.log"; echo "FAIL synthesis of the mutant"; exit 1; }

status=0
for proof in eq_self eq_rtl; do
  mkdir -p "$work/$proof"
  start=$(date +%s)
  if [ $proof = eq_self ]; then
    tools/equiv.sh "$work/synth/knn_scorer.v" "$work/synth/stages" "$work/$proof" "$lanes" "${mutant_files[@]}" \
      > "$work/$proof/run.log" 2>&1
  else
    EQ_MODE=reset EQ_RESET="{rst_n: 0, s_axi_aresetn: 0}" EQ_RESET_CYCLES=8 \
      tools/equiv.sh "$work/synth/knn_scorer.v" "$work/synth/stages" "$work/$proof" "$lanes" "${rtl_files[@]}" \
      > "$work/$proof/run.log" 2>&1
  fi
  code=$?
  echo $code > "$work/$proof/exit_code"
  echo "$proof: exit $code after $(( $(date +%s) - start )) s"
  grep "Verdict" "$work/$proof/run.log" || tail -n 5 "$work/$proof/run.log"
  [ $code -eq 0 ] || status=1
done
exit $status
