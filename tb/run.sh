#!/usr/bin/env bash
# Builds the oxt_ntt testbench with Verilator and runs one or every run of it
# usage: tb/run.sh [test [plusargs...]]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/tb

# the sign-off runs
runs=(
    "+test=column_forward"
    "+test=row_automorphism"
    "+test=inverse"
    "+test=tables"
    "+test=stalls"
    "+test=refusals"
    "+test=core_reset"
    "+test=ring_reset"
    "+test=resets"
    "+test=workload"
    "+test=ordering"
    "+test=stalls +seed=2"
)

give_up() {
    echo "run.sh: $1" >&2
    echo "0 passed, 1 failed"
    exit 1
}

# selection
selected=()
extra=""
if [ $# -gt 0 ]; then
    for entry in "${runs[@]}"; do
        case "$entry" in
            "+test=$1"|"+test=$1 "*) selected+=("$entry") ;;
        esac
    done
    [ ${#selected[@]} -gt 0 ] || selected=("+test=$1")
    shift
    extra="$*"
else
    selected=("${runs[@]}")
fi

# build
mkdir -p "$work/logs" || give_up "cannot create $work"
command -v verilator >/dev/null || give_up "verilator not found"
rtl=$(ls "$root"/rtl/*.v 2>/dev/null) || give_up "no RTL in rtl/"
models=$(ls "$root"/sim/*.v 2>/dev/null) || give_up "no simulation models in sim/"
verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module oxt_ntt_tb \
    --Mdir "$work/obj" -o oxt_ntt_tb "$root/tb/oxt_ntt_tb.sv" $rtl $models >"$work/build.log" 2>&1 \
    || { grep -m 20 '%Error' "$work/build.log" >&2; give_up "bench build failed"; }

# runs, from the project's root as the sign-off runs them
cd "$root" || give_up "cannot enter $root"
passed=0
failed=0
total_start=$(date +%s.%N)
for entry in "${selected[@]}"; do
    name=$(echo "$entry $extra" | sed 's/^+//; s/ *$//; s/ +/,/g')
    log="$work/logs/$(echo "$name" | tr '/' '_').log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    timeout 300 "$work/obj/oxt_ntt_tb" $entry $extra +period_ns=1.0 >"$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
        passed=$((passed + 1))
        printf "pass  %-28s %6.2f s\n" "$name" "$seconds"
    else
        failed=$((failed + 1))
        printf "FAIL  %-28s %6.2f s (exit %d)\n" "$name" "$seconds" "$status"
        grep 'BENCH FAIL\|%Error' "$log" | head -n 5 | sed 's/^/      /'
    fi
    grep '^FIGURE' "$log" | sed 's/^/      /'
done
printf "total %.2f s\n" "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
