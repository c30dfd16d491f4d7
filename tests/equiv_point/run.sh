#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

synth=${1:-}
final=${2:-}
out_dir=${3:-}
register=${4:-}
control=${5:-}
if [ -z "$synth" ] || [ -z "$final" ] || [ -z "$out_dir" ] || [ -z "$register" ] || [ -z "$control" ]; then
    echo "EQUIV_POINT FAIL: usage tests/equiv_point/run.sh SYNTH_NETLIST FINAL_NETLIST OUT_DIR REGISTER CONTROL_REGISTER"
    exit 1
fi
test_dir=tests/equiv_point
library_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
started=$(date +%s)
mkdir -p "$out_dir"
rm -f "$out_dir"/*.log "$out_dir"/*.v "$out_dir"/cone.json

for tool in yosys python3 timeout; do
    command -v "$tool" >/dev/null || { echo "EQUIV_POINT FAIL: $tool is not installed"; exit 1; }
done
for file in "$synth" "$final"; do
    [ -f "$file" ] || { echo "EQUIV_POINT FAIL: $file is missing"; exit 1; }
done
libraries=()
for family in AO INVBUF OA SIMPLE; do
    for threshold in RVT LVT SLVT; do
        library=$(ls "$library_dir"/asap7sc7p5t_${family}_${threshold}_TT_nldm_*.lib.gz 2>/dev/null | head -1)
        [ -n "$library" ] || { echo "EQUIV_POINT FAIL: no $family $threshold library in $library_dir"; exit 1; }
        libraries+=("$library")
    done
done

# CONES
# The control pairs the register with another one in the final netlist, so its proof must find a difference.
if ! python3 $test_dir/cone.py --synth "$synth" --final "$final" --liberty "${libraries[@]}" \
        --register "$register" --register "$register=$control" --out "$out_dir" > "$out_dir/cone.log" 2>&1; then
    tail -3 "$out_dir/cone.log"
    echo "EQUIV_POINT FAIL: cone extraction, see $out_dir/cone.log"
    exit 1
fi
cat "$out_dir/cone.log"

# PROOFS
read_libraries=""
for library in "${libraries[@]}"; do
    read_libraries="$read_libraries read_liberty -ignore_miss_func $library;"
done
verdict=PASS
for output in 0 1; do
    timeout 900 yosys -q -l "$out_dir/proof_$output.log" -p "$read_libraries
        read_verilog $out_dir/synth.v $out_dir/final.v
        hierarchy -check
        miter -equiv -flatten -make_outputs -ignore_gold_x cone_synth cone_final miter
        hierarchy -top miter
        sat -prove gold_next_$output gate_next_$output -set in_input__scan_en 0 -set in_input__scan_mode 0 \
            -show-inputs -timeout 600 miter" > /dev/null 2>&1
    status=$?
    if grep -q "SAT proof finished - no model found: SUCCESS!" "$out_dir/proof_$output.log"; then
        result[$output]=equal
    elif grep -q "SAT proof finished - model found: FAIL!" "$out_dir/proof_$output.log"; then
        result[$output]=different
    else
        result[$output]="undecided (yosys exit $status)"
    fi
done

# RESULT
if [ "${result[0]}" = equal ]; then
    echo "next state of $register: equal in both netlists (scan_en = scan_mode = 0)"
else
    echo "next state of $register: ${result[0]}, see $out_dir/proof_0.log"
    verdict=FAIL
fi
if [ "${result[1]}" = different ]; then
    echo "control, $register against $control of the final netlist: a difference found, as it must be"
else
    echo "control, $register against $control of the final netlist: ${result[1]}, so the proof shows nothing," \
        "see $out_dir/proof_1.log"
    verdict=FAIL
fi
echo "EQUIV_POINT $verdict: $register ($synth against $final, $(( $(date +%s) - started )) s)"
[ "$verdict" = PASS ]
