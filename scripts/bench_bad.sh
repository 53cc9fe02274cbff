#!/usr/bin/env bash
# Runs the bench on a copy of the sources in which one RTL file is changed by a sed script, and
# passes only when the bench fails there with a line that matches the pattern given.
#   scripts/bench_bad.sh CASE_DIR SED_SCRIPT RTL_FILE PATTERN
# CONFIG names the sign-off configuration (signoff/aubisque.toml by default).
set -u
if [ $# -ne 4 ]; then
  echo "usage: $0 CASE_DIR SED_SCRIPT RTL_FILE PATTERN"
  exit 2
fi
case_dir=$1
sed_script=$2
rtl_file=$3
pattern=$4
config=${CONFIG:-signoff/aubisque.toml}

fail() {
  echo "bench_bad: FAIL $*"
  exit 1
}

rm -rf "$case_dir"
mkdir -p "$case_dir/tests"
cp -r design.json rtl tb signoff doc model flow "$case_dir/" || fail "sources not copied"
cp -r tests/cases "$case_dir/tests/" || fail "test cases not copied"
sed -f "$sed_script" "$rtl_file" > "$case_dir/$rtl_file" || fail "$sed_script did not run"
if cmp -s "$rtl_file" "$case_dir/$rtl_file"; then
  fail "$sed_script leaves $rtl_file unchanged"
fi
log=$(cd "$case_dir" && pwd)/signoff.log
(cd "$case_dir" && signoff run "$config" --only design,bench --out "$PWD/out") > "$log" 2>&1
status=$?
cat "$log"
[ "$status" -ne 0 ] || fail "the bench passed on the copy"
grep -q "^PASS  design" "$log" || fail "the design check did not pass on the copy"
grep -q "^FAIL  bench" "$log" || fail "no bench failure in $log"
grep -q -- "$pattern" "$log" || fail "the bench failed, but not with a line matching '$pattern'"
echo "bench_bad: PASS the bench fails on $rtl_file changed by $sed_script"
