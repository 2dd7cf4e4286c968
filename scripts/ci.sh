#!/bin/bash
# Runs every CI step in order, prints a result line for each and a closing count.
set -uo pipefail
cd "$(dirname "$0")/.."

JOBS=${JOBS:-8}
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    mkdir -p build/ci
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/      /'
    fi
}

# A sign-off run exits non-zero on FAIL or ERROR; OPEN and PARTIAL exit 0.

# An own check passes, or is open when every item that it fails stands in
# signoff/pending as PREFIX/ITEM. A failure that names no item is a failure.
own_check() {
    local prefix=$1
    shift
    local log=build/ci/${prefix//\//_}.out
    if "$@" > "$log" 2>&1; then
        cat "$log"
        return 0
    fi
    cat "$log"
    local items
    items=$(sed -n 's/^FAIL \([A-Za-z0-9_]*\):.*/\1/p' "$log")
    if [ -z "$items" ]; then
        echo "the check failed without naming an item"
        return 1
    fi
    local item open=1
    for item in $items; do
        if grep -qE "^$prefix/$item[[:space:]]" signoff/pending 2>/dev/null; then
            echo "open: $prefix/$item is listed in signoff/pending"
        else
            echo "not listed in signoff/pending: $prefix/$item"
            open=0
        fi
    done
    [ "$open" -eq 1 ]
}
# A step that runs beside the following ones. wait_step collects its result
# in the summary under its own name.
declare -A background=()
background_step() {
    local name=$1
    shift
    mkdir -p build/ci
    ( start=$SECONDS
      if "$@" > "build/ci/$name.log" 2>&1; then echo "PASS $((SECONDS - start))"; else echo "FAIL $((SECONDS - start))"; fi
    ) > "build/ci/$name.result" &
    background[$name]=$!
}

wait_step() {
    local name=$1
    wait "${background[$name]}"
    local result seconds
    read -r result seconds < "build/ci/$name.result" || result=FAIL
    if [ "$result" = PASS ]; then
        passed=$((passed + 1))
        echo "PASS  $name  ($seconds s, beside the steps above)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name  (${seconds:-?} s, beside the steps above), last lines of build/ci/$name.log:"
        tail -n 25 "build/ci/$name.log" | sed 's/^/      /'
    fi
}

# DISK
# A whole CI run leaves about 4 GB in build/ and needs more while the
# mutant builds run. With the disk full, every step fails on a write error
# that hides the cause, so the run stops here first and says so.
free_space() {
    local need_gb=$1 free_kb
    mkdir -p build
    free_kb=$(df -Pk build/. | awk 'NR == 2 { print $4 }')
    if ! [[ "$free_kb" =~ ^[0-9]+$ ]]; then
        echo "could not read the free space of build/ from df"
        return 1
    fi
    echo "free in build/: $((free_kb / 1048576)) GB, needed: $need_gb GB"
    [ "$free_kb" -ge $((need_gb * 1048576)) ]
}
step disk              free_space "${CI_FREE_GB:-12}"
if [ "$failed" -ne 0 ]; then
    echo "ci: stopped, too little free disk space for a run"
    exit 1
fi

# FUNCTION
# The top's bench, coverage and mutant checks take about 25 minutes on
# their own, so they run beside the layout steps on part of the machine.
step lock              signoff lock
background_step top_function signoff run signoff/tg_top.toml --only lock,design,bench,coverage,mutants --out build/ci/so_top_function -j "${FUNCTION_JOBS:-6}"
step tile_function     signoff run signoff/tg_tile.toml --only lock,design --out build/ci/so_tile_function -j "$JOBS"
step channels4         make bench-channels4
step reset_x           make check-reset-x
step check_cases       make check-cases
step tile_lockstep     make check-tile-lockstep
step tile_lockstep_case make check-tile-lockstep-case
# The top's lockstep runs go four at a time, each on one simulation thread.
step top_lockstep      make -j4 NUM_CORES=1 check-top-lockstep
step top_lockstep_case make check-top-lockstep-case
step mutant_proofs     make check-mutant-proofs
step link_reset_rule   make check-link-reset-rule
step link_reset_case   make check-link-reset-rule-case
step bist_pin_case     make check-bist-pin-rule-case
step pop_rule_case     make check-pop-rule-case
step compare_rule_case make check-compare-rule-case
step port_select_case  make check-port-select-rule-case

# BASE LAYERS OF RELEASE 1.4
# Release 1.4's layout, rebuilt from its commit and checked against its
# MANIFEST. Each level's stages up to the ECO are copies of it, and the last
# stage is the metal-only change of eco/.
step base_1_4          make base-1-4
step metal_eco_case    make metal-eco-case

# TILE, FROM SYNTHESIS TO GDS AND VIEWS
step tile_final        make tile-final tile-views tile-image
step tile_check        own_check floorplan/tg_tile make tile-check
step tile_early        signoff run signoff/tg_tile.toml --early build/tg_tile/3_3_spares.def --out build/ci/so_tile_early -j "$JOBS"
step tile_scan         make check-scan-tile
step tile_equiv        make check-equiv-tile

# TOP, FROM SYNTHESIS TO GDS
step top_place         make top-place
step top_check         own_check floorplan/tg_top make top-check
step top_early         signoff run signoff/tg_top.toml --early build/tg_top/3_3_spares.def --out build/ci/so_top_early -j "$JOBS"
step top_scan          make check-scan-top
step top_scan_case     make check-cases-top
step top_final         make top-final top-final-image
step top_equiv         make check-equiv-top

# FLAT TIMING AND THE TARGETS THAT SIGN-OFF DOES NOT MEASURE
step flat_timing       own_check targets make check-flat-timing
step targets           own_check targets make check-targets

# THE TOP'S TIMING VIEWS AGAINST ITS LAYOUT
step top_views         make top-views
step models            make check-models
step models_case       make check-models-case
step strap_access      make check-strap-access
step strap_access_case make check-strap-access-case
step base_views        make check-base-views
step base_views_case   make check-base-views-case

# HAND-OFF SCRIPTS ON FAULTY LAYOUTS
step handoff_cases     make handoff-cases

wait_step top_function

echo
if [ "$failed" -ne 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
