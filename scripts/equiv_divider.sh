#!/usr/bin/env bash
# Proves the divider of the working tree equal to the divider of a given commit, register for
# register, with Yosys's equivalence passes (equiv_simple and equiv_induct over two cycles). The
# digit logic was restructured after release 1.0 (RTL f42e9f7) without a change of function, and
# this is the proof.
#   scripts/equiv_divider.sh GOLD_COMMIT [GATE_FILE]
# GATE_FILE defaults to rtl/divider.sv. Exit 0 only when every $equiv cell is proven.
set -euo pipefail
cd "$(dirname "$0")/.."
gold_commit=$1
gate_file=${2:-rtl/divider.sv}
work=build/equiv_divider
rm -rf "$work"
mkdir -p "$work"
git show "$gold_commit:rtl/divider.sv" | sed 's/^module divider (/module divider_gold (/' > "$work/gold.sv"
sed 's/^module divider (/module divider_gate (/' "$gate_file" > "$work/gate.sv"
grep -q '^module divider_gold (' "$work/gold.sv"
grep -q '^module divider_gate (' "$work/gate.sv"
cat > "$work/equiv.ys" <<YS
read_slang $work/gold.sv
read_slang $work/gate.sv
proc
opt_clean
async2sync
equiv_make divider_gold divider_gate equiv
hierarchy -top equiv
flatten
equiv_simple -seq 2
equiv_induct -seq 2
tee -o $work/status.txt equiv_status -assert
YS
if ! yosys -q -l "$work/equiv.log" "$work/equiv.ys"; then
  echo "equiv_divider: FAIL, see $work/equiv.log"
  grep -m1 "unproven" "$work/equiv.log" || true
  exit 1
fi
proven=$(sed -n 's/.*Of those cells \([0-9]*\) are proven and 0 are unproven.*/\1/p' "$work/status.txt")
if [ -z "$proven" ] || [ "$proven" -eq 0 ]; then
  echo "equiv_divider: FAIL, no proven cells in $work/status.txt"
  exit 1
fi
echo "equiv_divider: PASS, $proven equivalence points proven against $gold_commit"
