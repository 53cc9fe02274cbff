#!/usr/bin/env bash
# Own check: head 1 runs a path across the wrap of its free-running count at 2^26, every pulse
# equal to the model (the bench's timing run under scripts/wrap_tb.sv, which keeps the count
# equal to the host's time after each TIME load).
# Usage: scripts/check_wrap.sh WORK_DIR [RTL_DIR]; RTL_DIR stands in for rtl/ (a damaged copy).
# Prints PASS or FAIL lines and exits 1 if any item fails or cannot run.
set -u
repo=$(cd "$(dirname "$0")/.." && pwd)
work=$1
rtl=${2:-$repo/rtl}
mkdir -p "$work"
work=$(cd "$work" && pwd)
failed=0
result() {  # result PASS|FAIL item text
  echo "$1 $2: $3"
  [ "$1" = PASS ] || failed=1
}

read -r period files < <(python3 -c '
import json, sys
d = json.load(open(sys.argv[1]))
print(d["clocks"][0]["period_ns"], " ".join(d["files"]))' "$repo/design.json") || {
  result FAIL design "design.json not read"; exit 1; }
sources=()
for f in $files; do
  sources+=("$rtl/${f#rtl/}")
done
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rm -rf "$work/obj"
if ! verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -DFUNCTIONAL --x-initial unique --x-assign unique \
    --output-groups 4 --output-split-cfuncs 1000 --Mdir "$work/obj" --prefix Vwrap --top-module wrap_tb \
    -o wrap -I"$rtl" -I"$repo/tb" \
    "$repo/scripts/kit_models.sv" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "${sources[@]}" "$repo/tb/aubisque_tb.sv" "$repo/scripts/wrap_tb.sv" > "$work/build.log" 2>&1 \
  || ! make -s -C "$work/obj" -f Vwrap.mk -j "${WRAP_JOBS:-4}" OPT_FAST=-O0 OPT_GLOBAL=-O1 \
    >> "$work/build.log" 2>&1; then
  result FAIL build "verilator or its build failed, see $work/build.log"
  exit 1
fi

cd "$repo"
timeout 900 "$work/obj/wrap" +verilator+seed+1 +test=timing +period_ns="$period" > "$work/run.log" 2>&1
status=$?
if grep -q "BENCH FAIL\|%Error\|Assertion failed" "$work/run.log" || ! grep -q "^BENCH PASS" "$work/run.log" \
    || [ $status -ne 0 ]; then
  result FAIL bench "timing run did not pass (exit $status): $(grep -m1 "BENCH FAIL\|%Error\|Assertion\|miss" "$work/run.log")"
else
  result PASS bench "timing run passed with head 1's count on the host's time"
fi
if ! line=$(grep "^WRAP " "$work/run.log"); then
  result FAIL wrap "no WRAP line in $work/run.log"
else
  read -r _ _ deposits _ wraps _ busy _ at <<< "$line"
  if [ "$busy" -ge 1 ] && [ "$deposits" -ge 1 ]; then
    result PASS wrap "head 1's count wrapped at ${at} ns while head 1 ran ($deposits loads followed)"
  else
    result FAIL wrap "head 1's count wrapped $wraps times, $busy while head 1 ran ($deposits loads followed)"
  fi
fi
# The bench holds every pulse to the model within 1/64 cycle.
if ! line=$(grep "^wrap_h1:" "$work/run.log"); then
  result FAIL case "no wrap_h1 result in $work/run.log"
elif [[ $line =~ farthest\ ([0-9.]+)\ cycles ]] && \
    python3 -c 'import sys; sys.exit(float(sys.argv[1]) > 1 / 64)' "${BASH_REMATCH[1]}"; then
  result PASS case "$line"
else
  result FAIL case "$line"
fi
exit $failed
