#!/usr/bin/env bash
# ===========================================================================
# checks.sh: the checks of every landing, with a pass and fail count
# ===========================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-6}
logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=()

# Runs one named step, keeps its log and counts the result
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        printf '%-28s pass  %4d s\n' "$name" $((SECONDS - start))
    else
        failed=$((failed + 1))
        failures+=("$name")
        printf '%-28s FAIL  %4d s  (%s)\n' "$name" $((SECONDS - start)) "$logs/$name.log"
        tail -25 "$logs/$name.log"
    fi
}

# A sign-off run passes only with its own verdict line
signoff_step() {
    local log=$1
    shift
    signoff run "$@" > "$log" 2>&1
    grep -E '^SIGNOFF (PASS|PARTIAL|OPEN)' "$log" > /dev/null
}

# ---------------------------------------------------------------------------
# Function checks of both levels, in the background
# ---------------------------------------------------------------------------

signoff_step "$logs/function_top.out" signoff/vrf_top.toml \
    --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_vrf_top &
top_function=$!
signoff_step "$logs/function_slice.out" signoff/vrf_slice.toml \
    --only lock,design,bench -j 2 --out build/signoff/ci_vrf_slice &
slice_function=$!

# ---------------------------------------------------------------------------
# Slice through global placement
# ---------------------------------------------------------------------------

step slot-check          make slot-check
step synthesis-slice     make synth-slice THREADS="$threads"
step placement-slice     make vrf_slice-place THREADS="$threads"
step layout-check-slice  make vrf_slice-check THREADS="$threads"
step equivalence-slice   make equiv-slice NETLIST=build/vrf_slice/layout/5_stitch.v THREADS="$threads"
step early-slice         make vrf_slice-early
step abstract-slice      make vrf_slice-abstract THREADS="$threads"
step synthesis-top       make synth-top THREADS="$threads"
step early-top           signoff_step "$logs/early_top.out" signoff/vrf_top.toml \
                             --early build/vrf_top/synth/netlist.v

# ---------------------------------------------------------------------------
# Function checks
# ---------------------------------------------------------------------------

step function-top   wait $top_function
step function-slice wait $slice_function
cat "$logs/function_top.out" "$logs/function_slice.out" > "$logs/function.log"

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

if [ $failed -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "checks: $passed passed, $failed failed"
[ $failed -eq 0 ]
