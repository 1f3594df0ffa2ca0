#!/usr/bin/env bash
# Four-state reset check of oxt_ntt with Icarus
# usage: tests/x_check/run.sh [replacement.v ...]
# A replacement file stands in for the RTL file of the same name.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/tb/x_check

give_up() {
    echo "x_check: $1" >&2
    echo "X CHECK FAIL"
    exit 1
}

command -v iverilog >/dev/null || give_up "iverilog not found"
mkdir -p "$work" || give_up "cannot create $work"

sources=()
for file in "$root"/rtl/*.v; do
    for replacement in "$@"; do
        [ -f "$replacement" ] || give_up "no file $replacement"
        [ "$(basename "$replacement")" = "$(basename "$file")" ] && file=$replacement
    done
    sources+=("$file")
done
[ ${#sources[@]} -gt 0 ] || give_up "no RTL in rtl/"

iverilog -g2012 -I "$root/tests/common" -o "$work/x_check.vvp" -s x_check_tb "$root/tests/x_check/x_check_tb.v" \
    "${sources[@]}" "$root"/sim/*.v >"$work/build.log" 2>&1 \
    || { cat "$work/build.log" >&2; give_up "build failed"; }
timeout 300 vvp -n "$work/x_check.vvp" >"$work/sim.log" 2>&1
status=$?
cat "$work/sim.log"
[ $status -eq 0 ] || give_up "simulation exited with $status"
grep -q '^X CHECK PASS$' "$work/sim.log" && ! grep -q 'X CHECK FAIL' "$work/sim.log"
