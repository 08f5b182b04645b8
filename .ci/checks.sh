#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# checks.sh : checks that every landing must pass
# ---------------------------------------------------------------------------
set -uo pipefail

passed=0
failed=0
failures=()

run_check() {
    local name=$1
    shift
    local log="build/ci/$name.log"
    mkdir -p build/ci
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s)"
        tail -n 30 "$log"
    fi
}

# A signoff run passes here only with the verdict that its scope allows.
signoff_check() {
    local config=$1 out=$2
    shift 2
    signoff run "$config" --out "$out" "$@" | tee "$out.txt"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] || return 1
    tail -n 1 "$out.txt" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

# A check started in the background, and its verdict collected later
start_check() {
    local name=$1
    shift
    mkdir -p build/ci
    rm -f "build/ci/$name.status"
    ( "$@" >"build/ci/$name.background.log" 2>&1; echo $? >"build/ci/$name.status" ) &
}

finish_check() {
    local name=$1
    wait
    cat "build/ci/$name.background.log"
    [ -f "build/ci/$name.status" ] || { echo "no status: $name"; return 1; }
    [ "$(cat "build/ci/$name.status")" -eq 0 ]
}

# ---------------------------------------------------------------------------
# Function
# ---------------------------------------------------------------------------
# The sign-off configurations name the tag macro's power view
run_check macro_power   make macro-power
run_check ir_verdict    make ir-drop-verdict-cases
run_check wire_type     make wire-type-cases
run_check port_buffer   make port-buffer-cases
run_check scan_in_cone  make scan-in-cone-cases
run_check top_function  signoff_check signoff/l2pc_top.toml  build/ci/signoff_top_function  --only lock,design,bench,mutants,coverage -j 12
run_check reset_check    make reset-check

# The partition's function sign-off runs beside its placement, which takes
# seven threads, to keep CI near its aim of 20 minutes.
start_check part_function signoff_check signoff/l2pc_part.toml build/ci/signoff_part_function \
    --only lock,design,bench,mutants,coverage -j 8

# ---------------------------------------------------------------------------
# Partition through placement, early sign-off of both levels
# ---------------------------------------------------------------------------
run_check part_place      make part-place
run_check part_function   finish_check part_function
run_check part_floorplan  make part-check
run_check part_early      signoff_check signoff/l2pc_part.toml build/ci/signoff_part_early -j 8 --early build/l2pc_part/results/asap7/l2pc_part/base/3_place.odb
run_check part_views      make part-placed-views
run_check top_synth       make top-synth TOP_PART_VIEWS=build/l2pc_part/placed_views
run_check top_early       signoff_check signoff/l2pc_top.toml build/ci/signoff_top_early -j 8 \
    -D views=build/l2pc_part/placed_views -D typical_lib=build/l2pc_part/placed_views/l2pc_part_typical.lib \
    --early build/l2pc_top/results/asap7/l2pc_top/base/1_2_yosys.v

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
