#!/bin/sh
# usage: run_seed.sh BENCH LOG TIMEOUT_S SEED CYCLES [PLUSARG...]
# Prints one PASS or FAIL line. A run passes only when the bench exits 0 and
# its log holds LOCKSTEP PASS and no LOCKSTEP FAIL.
bench=$1 log=$2 limit=$3 seed=$4 cycles=$5
shift 5

if [ ! -x "$bench" ]; then
    echo "FAIL seed $seed: no bench $bench"
    exit 1
fi

start=$(date +%s)
timeout "$limit" "$bench" +seed="$seed" +cycles="$cycles" "$@" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
summary=$(grep -E '^lockstep seed ' "$log" | tail -n 1 | sed 's/^lockstep //')

if [ $status -eq 0 ] && grep -qx 'LOCKSTEP PASS' "$log" && ! grep -q 'LOCKSTEP FAIL' "$log"; then
    echo "PASS $summary in $seconds s"
    exit 0
fi

case $status in
    124) reason="timed out after $limit s" ;;
    0) reason="exit 0 without LOCKSTEP PASS" ;;
    *) reason="exit $status" ;;
esac
echo "FAIL seed $seed: $reason in $seconds s${summary:+, $summary}"
grep -E '^LOCKSTEP (MISMATCH|SHORT|SIZE)' "$log" | head -n 8
exit 1
