#!/usr/bin/env bash
# Four-state reset check in Icarus, on the RTL or on a netlist.
#   tests/xcheck/run.sh [rtl|NETLIST.v] [+reset_cycles=N]
set -euo pipefail
cd "$(dirname "$0")/../.."

source="${1:-rtl}"
shift || true
work="${XCHECK_WORK:-build/xcheck}"
mkdir -p "$work"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v")

if [ "$source" = rtl ]; then
    design=($(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
else
    [ -f "$source" ] || { echo "XCHECK FAIL: missing netlist $source"; exit 1; }
    design=("$source")
    # Every flop and latch output gets 10 ps in a copy of the kit's models. The kit's flops switch Q
    # in the same time step as their clock, so behind a clock tree a later flop can take its
    # neighbour's new value.
    sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' \
        "$cells/sg13g2_stdcell.v" > "$work/sg13g2_stdcell_q_delay.v"
    grep -q 'buf #0.01 (Q,' "$work/sg13g2_stdcell_q_delay.v" || { echo "XCHECK FAIL: no flop output delayed"; exit 1; }
    models[4]="$work/sg13g2_stdcell_q_delay.v"
fi

iverilog -g2012 -DFUNCTIONAL -o "$work/reset_x.vvp" -s reset_x_tb \
    "${models[@]}" "${design[@]}" tests/xcheck/reset_x_tb.sv
vvp -n "$work/reset_x.vvp" "$@" | tee "$work/reset_x.log"
grep -q "^XCHECK PASS" "$work/reset_x.log"
