#!/bin/sh
# Usage: scripts/own_checks.sh BUILD_DIR CHECK...   (CHECK: clock-tree, cells, views or cases)
# Runs each check in turn, prints its PASS and FAIL lines and exits with 1 if any failed.
build=$1
shift
final=$build/finish
views=$build/views
checks=$build/checks
pin=${PINNED:-}
mkdir -p "$checks/cases"
status=0

fail() { echo "FAIL $*"; status=1; }

# Six sessions side by side, one thread each. Scan enable holds the clock gates open in shift
# mode and is freed for the measurement.
clock_tree() {
    jobs=""
    for mode in func shift; do
        for corner in SS TT FF; do
            MODE=$mode CORNER=$corner SDC=${SDC_PREFIX:-constraints/doppler_}$mode.sdc GATE_ENABLES=scan_en SPARE_FLOPS=${SPARE_FLOPS:-} USED_SPARES="${USED_SPARES:-}" \
                NETLIST=$final/doppler.v SPEF=$final/doppler.spef \
                $pin sta -no_splash -exit scripts/check_clock_tree.tcl > "$checks/clock_tree_${mode}_$corner.log" 2>&1 &
            jobs="$jobs $!"
        done
    done
    for job in $jobs; do wait "$job" || status=1; done
    for mode in func shift; do
        for corner in SS TT FF; do
            log=$checks/clock_tree_${mode}_$corner.log
            grep -E '^(PASS|FAIL)' "$log" || fail "$mode $corner: no result, see $log"
        done
    done
}

cells() {
    DEF=$final/doppler.def $pin openroad -exit -no_splash scripts/check_cells.tcl > "$checks/cells.log" 2>&1 || status=1
    grep -E '^(PASS|FAIL)' "$checks/cells.log" || fail "cells: no result, see $checks/cells.log"
}

views() {
    $pin python3 scripts/check_views.py "$checks/views" "$final/doppler.v" "$final/doppler.spef" \
        "$views/doppler_views.sdc" "$views" || status=1
}

# Each check must fail on its bad input, with a FAIL line of its own and not by a crash:
# tight clock path slews, a late clock source and a slow leaf buffer, a small block full of
# SLVT cells, and the fast view timed at the slow and typical corners.
caught() {
    name=$1
    log=$2
    pattern=$3
    line=$(grep -m1 -E "$pattern" "$log") || { fail "$name: no line '$pattern', see $log"; return; }
    echo "caught $name: $line"
}

cases() {
    for sdc in tests/cases/backend/clock_*.sdc; do
        log=$checks/cases/$(basename "$sdc" .sdc).log
        if MODE=func CORNER=TT SDC=$sdc NETLIST=$final/doppler.v SPEF=$final/doppler.spef \
            $pin sta -no_splash -exit scripts/check_clock_tree.tcl > "$log" 2>&1; then
            fail "$sdc: the clock tree check passed"
        else
            caught "$sdc" "$log" '^FAIL func tt (clk|pclk): '
        fi
    done
    log=$checks/cases/cells.log
    if DEF=tests/cases/backend/dense_slvt.def openroad -exit -no_splash scripts/check_cells.tcl > "$log" 2>&1; then
        fail "dense_slvt.def: the cell check passed"
    else
        caught dense_slvt.def "$log" '^FAIL (SLVT share|utilization) '
    fi
    log=$checks/cases/views.log
    if $pin python3 scripts/check_views.py "$checks/cases/views" "$final/doppler.v" "$final/doppler.spef" \
        "$views/doppler_views.sdc" "$views" SS="$views/doppler_ff.lib" TT="$views/doppler_ff.lib" > "$log" 2>&1; then
        fail "fast view: the view check passed"
    else
        caught "fast view" "$log" '^FAIL views SS: slot_(in|out)\[[0-9]+\] (setup|hold)_'
    fi
}

for check in "$@"; do
    case $check in
        clock-tree) clock_tree ;;
        cells) cells ;;
        views) views ;;
        cases) cases ;;
        *) fail "unknown check $check" ;;
    esac
done
exit $status
