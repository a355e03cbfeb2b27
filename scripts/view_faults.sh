#!/usr/bin/env bash
# Each view check must fail on a broken copy of a good view
#   scripts/view_faults.sh [VIEWS_DIR] [ODB]
set -uo pipefail
cd "$(dirname "$0")/.."

views=${1:-build/asrc/views}
odb=${2:-build/asrc/results/6_final.odb}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
missed=0

# Runs a check that must fail and says which line gave it away
expect_fail() {
    local name=$1
    shift
    if "$@" > "$work/$name.log" 2>&1; then
        echo "$name: the check passed a broken view"
        missed=$((missed + 1))
    elif grep -q '^FAIL:' "$work/$name.log"; then
        echo "$name: $(grep -m1 -E '^(finding|FAIL):' "$work/$name.log")"
    else
        echo "$name: the check stopped without a verdict"
        tail -n 5 "$work/$name.log"
        missed=$((missed + 1))
    fi
}

# A pin missing from the abstract
sed '/^  PIN scan_in\[3\]$/,/^  END scan_in\[3\]$/d' "$views/asrc.lef" > "$work/no_pin.lef"
expect_fail lef_pin openroad -python -no_init -no_splash -exit scripts/check_lef.py --lef "$work/no_pin.lef" --odb "$odb"

# The abstract as write_abstract_lef gives it, pins and straps under the obstructions
expect_fail lef_bloated openroad -python -no_init -no_splash -exit scripts/check_lef.py \
    --lef "$views/asrc_bloated.lef" --odb "$odb"

# A fast model that holds the slow corner's delays
mkdir -p "$work/models"
cp "$views/asrc_func_slow.lib" "$work/models/"
sed 's/^library (asrc_func_slow)/library (asrc_func_fast)/' "$views/asrc_func_slow.lib" > "$work/models/asrc_func_fast.lib"
expect_fail model_corner python3 scripts/check_models.py --lef "$views/asrc.lef" \
    "$work/models/asrc_func_slow.lib" "$work/models/asrc_func_fast.lib"

# Timing models whose clock-to-output arcs are 0.1 ns longer, the setup and the hold model alike
mkdir -p "$work/late"
for file in "$views"/*; do
    case $(basename "$file") in
        model_wrapper_*) ;;
        *) ln -s "$(realpath "$file")" "$work/late/" ;;
    esac
done
for model in "$views"/asrc_func_*.lib "$views"/asrc_shift_*.lib; do
    rm "$work/late/$(basename "$model")"
    awk '
        /timing_type : rising_edge;/ { arc = 1 }
        /^      \}$/ { arc = 0 }
        arc && /cell_(rise|fall)\(/ { table = 1 }
        arc && table && /values\("/ {
            split($0, parts, "\"")
            count = split(parts[2], values, ",")
            line = ""
            for (i = 1; i <= count; i++) {
                line = line (i > 1 ? "," : "") sprintf("%.5f", values[i] + 0.1)
            }
            sub(/values\("[^"]*"/, "values(\"" line "\"")
            table = 0
        }
        { print }
    ' "$model" > "$work/late/$(basename "$model")"
done
expect_fail model_late_outputs python3 scripts/model_vs_flat.py --views "$work/late" --odb "$odb" \
    --out "$work/late_check"

# A die that is not the abstract's
awk '$1 == "SIZE" && $3 == "BY" { $2 = $2 + 10 } { print }' "$views/asrc.lef" > "$work/wide.lef"
expect_fail gds_outline klayout -b -r scripts/check_gds.py -rd gds="$views/asrc.gds" -rd lef="$work/wide.lef" \
    -rd netlist="$views/asrc.v"

if [ $missed -eq 0 ]; then
    echo "PASS: every view check failed on its broken view"
else
    echo "FAIL: $missed view checks passed a broken view or gave no verdict"
fi
[ $missed -eq 0 ]
