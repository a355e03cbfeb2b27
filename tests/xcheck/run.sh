#!/usr/bin/env bash
# Four-state reset check in Icarus, on the RTL or on a netlist.
#   tests/xcheck/run.sh [rtl|NETLIST.v] [+reset_cycles=N]
set -euo pipefail
cd "$(dirname "$0")/../.."

source="${1:-rtl}"
shift || true
work=build/xcheck
mkdir -p "$work"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v")

if [ "$source" = rtl ]; then
    design=($(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
else
    design=("$source")
fi

iverilog -g2012 -DFUNCTIONAL -o "$work/reset_x.vvp" -s reset_x_tb \
    "${models[@]}" "${design[@]}" tests/xcheck/reset_x_tb.sv
vvp -n "$work/reset_x.vvp" "$@" | tee "$work/reset_x.log"
grep -q "^XCHECK PASS" "$work/reset_x.log"
