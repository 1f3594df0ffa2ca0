#!/usr/bin/env bash
# Directed testbench of oxt_ntt with Icarus
# usage: tests/common/run_bench.sh name [plusarg ...], with RTL_DIR to test another copy of rtl/
# The bench is tests/name/name_tb.v, and its build goes to build/name.
set -u

name=${1:-}
shift
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/$name
rtl_dir=${RTL_DIR:-$root/rtl}

# Any step that cannot run counts as a failure.
give_up() {
    echo "run.sh: $1" >&2
    echo "0 passed, 1 failed"
    exit 1
}

[ -n "$name" ] || give_up "no bench named"
bench=$root/tests/$name/${name}_tb.v
[ -f "$bench" ] || give_up "no bench $bench"
command -v iverilog >/dev/null || give_up "iverilog not found"
command -v vvp >/dev/null || give_up "vvp not found"
[ -d "$rtl_dir" ] || give_up "no RTL folder $rtl_dir"
rtl=$(ls "$rtl_dir"/*.v 2>/dev/null) || give_up "no RTL in $rtl_dir"
models=$(ls "$root"/sim/*.v 2>/dev/null) || give_up "no simulation models in sim/"

rm -rf "$work"
mkdir -p "$work" || give_up "cannot create $work"

# build
# shellcheck disable=SC2086
iverilog -g2012 -I "$root/tests/common" -o "$work/$name.vvp" -s "${name}_tb" "$bench" \
    $rtl $models >"$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log" >&2; give_up "bench build failed"; }

# run
cd "$root" || give_up "cannot enter $root"
timeout 300 vvp -n "$work/$name.vvp" "$@" >"$work/sim.log" 2>&1
status=$?
grep -v '^RESULT' "$work/sim.log"

result=$(grep '^RESULT passed=[0-9]* failed=[0-9]*$' "$work/sim.log" | tail -1)
[ -n "$result" ] || give_up "simulation ended without a result (exit $status)"
passed=$(echo "$result" | sed 's/.*passed=\([0-9]*\).*/\1/')
failed=$(echo "$result" | sed 's/.*failed=\([0-9]*\).*/\1/')
if [ "$status" -ne 0 ] && [ "$failed" -eq 0 ]; then
    failed=1
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
