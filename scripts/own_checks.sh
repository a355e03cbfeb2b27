#!/usr/bin/env bash
# Own checks of asrc beside the signoff command, one line each
#   scripts/own_checks.sh [--odb FILE] [--synth FILE] [--gds FILE] [--chains FILE]
#                         [--liberty DIR] [--signoff DIR] [--spares FILE] [--out DIR]
# --liberty names the folder of the standard-cell Liberty for the timing checks (default: the
# kit's copy), and --signoff the sign-off run whose parasitics they read. --spares names
# the island plan of a layout with spare cells, and adds the spare check.
set -uo pipefail
cd "$(dirname "$0")/.."

odb=build/asrc/results/6_final.odb
synth=build/asrc/results/1_2_yosys.v
gds=build/asrc/results/6_final.gds
chains=build/asrc/reports/3_scan_chains.txt
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
signoff=build/signoff/asrc
out=build/own
fill_timing=
spares=

usage() {
    echo "usage: scripts/own_checks.sh [--odb FILE] [--synth FILE] [--gds FILE] [--chains FILE]" \
        "[--liberty DIR] [--signoff DIR] [--spares FILE] [--out DIR]"
    exit 2
}
while [ $# -gt 0 ]; do
    [ $# -ge 2 ] || usage
    case "$1" in
        --odb) odb=$2 ;;
        --synth) synth=$2 ;;
        --gds) gds=$2 ;;
        --chains) chains=$2 ;;
        --liberty) liberty=$2 ;;
        --signoff) signoff=$2 ;;
        --spares) spares=$2 ;;
        --out) out=$2 fill_timing=$2/fill_timing ;;
        *) usage ;;
    esac
    shift 2
done
[ -d "$liberty" ] || { echo "FAIL: no Liberty folder $liberty"; exit 1; }
export OWN_CELL_LIBERTY=$liberty OWN_SIGNOFF=$signoff
spare_prefix=
if [ -n "$spares" ]; then
    spare_prefix=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["prefix"])' "$spares") || {
        echo "FAIL: no spare prefix in $spares"; exit 1; }
fi
export OWN_SPARE_PREFIX=$spare_prefix
mkdir -p "$out"
echo "database $odb, synthesized netlist $synth, GDS $gds, cell Liberty $liberty, logs in $out"
failed=0

# Runs one check into its log and prints its verdict line
check() {
    local name=$1
    local log=$out/$name.log
    shift
    "$@" > "$log" 2>&1
    local status=$?
    local verdict
    verdict=$(grep -E '^(PASS|FAIL):' "$log" | tail -n 1)
    if [ $status -ne 0 ] || [[ $verdict != PASS:* ]]; then
        failed=$((failed + 1))
        [[ $verdict == FAIL:* ]] || verdict="FAIL: exit code $status and no verdict, see $log"
    fi
    printf '%-12s %s\n' "$name" "$verdict"
}

# One openroad session for each corner
corners() {
    local script=$1
    local passed=()
    local failures=()
    local corner log verdict
    for corner in slow fast; do
        log=$out/$(basename "$script" .tcl)_$corner.log
        OWN_ODB=$odb OWN_CORNER=$corner openroad -no_init -no_splash -exit -threads 4 "$script" > "$log" 2>&1
        local status=$?
        cat "$log"
        verdict=$(grep -E '^(PASS|FAIL):' "$log" | tail -n 1)
        if [ $status -eq 0 ] && [[ $verdict == PASS:* ]]; then
            passed+=("${verdict#PASS: }")
        elif [[ $verdict == FAIL:* ]]; then
            failures+=("$corner: ${verdict#FAIL: }")
        else
            failures+=("$corner: exit code $status and no verdict, see $log")
        fi
    done
    if [ ${#failures[@]} -eq 0 ]; then
        echo "PASS: ${passed[0]} / ${passed[1]}"
        return 0
    fi
    echo "FAIL: ${failures[0]}${failures[1]:+ / ${failures[1]}}"
    return 1
}

# Reset check on the synthesized netlist and on the one that the scan check wrote from the database
reset_x() {
    local status=0
    local netlist
    for netlist in "$synth" "$out/scan/asrc.v"; do
        echo "netlist $netlist"
        XCHECK_WORK=$out/xcheck tests/xcheck/run.sh "$netlist" || status=1
    done
    if [ $status -eq 0 ]; then
        echo "PASS: in_ready and out_valid known for 600 cycles after a 4-cycle reset, on both netlists"
    else
        echo "FAIL: an unknown or wrong control output, or a netlist that did not run"
    fi
    return $status
}

check scan python3 scripts/scan_shift.py "$odb" --chains "$chains" --out "$out/scan" --spare-prefix "$spare_prefix"
check reset_x reset_x
check loop_slack corners scripts/loop_slack.tcl
check tree corners scripts/tree_and_density.tcl
check clock corners scripts/clock_columns.tcl
check topmetal2 klayout -b -r scripts/top_metal2.py -rd gds="$gds"
check density klayout -b -r scripts/check_density.py -rd gds="$gds" -rd threads=4
check fill_timing make --no-print-directory fill-timing FILL_TIMING_ODB="$odb" FILL_TIMING_GDS="$gds" \
    CELL_LIBERTY="$liberty" ${fill_timing:+FILL_TIMING=$fill_timing}
checks=8
if [ -n "$spares" ]; then
    check spares openroad -python -no_init -no_splash -exit scripts/check_spares.py --odb "$odb" --plan "$spares"
    checks=9
fi

if [ $failed -eq 0 ]; then
    echo "own checks: all $checks passed"
else
    echo "own checks: $failed of $checks failed"
fi
[ $failed -eq 0 ]
