#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

tree=${1:-}
out_dir=${2:-}
if [ -z "$tree" ] || [ -z "$out_dir" ]; then
    echo "RESET_RACE FAIL: usage tests/reset_race/run.sh SOURCE_TREE OUT_DIR"
    exit 1
fi
test_dir=tests/reset_race
design=designs/cfar_eco3.json
seed=${RESET_RACE_SEED:-1}
window=${RESET_RACE_WINDOW:-0.040}
# The CPUs that yosys, iverilog and vvp run on: RESET_RACE_CPUS, or else those that this process may use.
cores=${RESET_RACE_CPUS:-}
started=$(date +%s)
mkdir -p "$out_dir"

for tool in yosys iverilog vvp python3 taskset timeout; do
    command -v "$tool" >/dev/null || { echo "RESET_RACE FAIL: $tool is not installed"; exit 1; }
done
if [ -z "$cores" ]; then
    cores=$(taskset -cp $$ | sed -n 's/^pid [0-9]*.s current affinity list: //p')
    [ -n "$cores" ] || { echo "RESET_RACE FAIL: the CPU list of this process could not be read with taskset -cp"; exit 1; }
fi
if ! refusal=$(taskset -c "$cores" true 2>&1); then
    echo "RESET_RACE FAIL: taskset refused the CPU list '$cores' (RESET_RACE_CPUS): $refusal"
    exit 1
fi
for file in "$design" "$tree/sim/fakeram_256x128.v" "$test_dir/reset_race_tb.v" "$test_dir/race_cells.v" \
        "$test_dir/library_stubs.v"; do
    [ -f "$file" ] || { echo "RESET_RACE FAIL: $file is missing"; exit 1; }
done

# RTL FROM THE TREE
if ! sources=$(python3 - "$design" "$tree" <<'PYTHON'
import json, os, sys
design, tree = sys.argv[1], sys.argv[2]
paths = [os.path.join(tree, "rtl", os.path.basename(name)) for name in json.load(open(design))["files"]]
missing = [path for path in paths if not os.path.isfile(path)]
if missing:
    sys.exit("missing " + " ".join(missing))
print(" ".join(paths))
PYTHON
); then
    echo "RESET_RACE FAIL: RTL list from $design: $sources"
    exit 1
fi

# FLATTEN
# The SRAM model holds a package that yosys does not parse, so yosys reads its port list alone.
{ sed -n '/^module fakeram_256x128/,/);/p' "$tree/sim/fakeram_256x128.v"; echo endmodule; } > "$out_dir/fakeram_ports.v"

cat > "$out_dir/flatten.ys" <<YOSYS
read_verilog -lib $test_dir/library_stubs.v
read_verilog -lib $out_dir/fakeram_ports.v
read_verilog -sv $sources
hierarchy -check -top cfar
proc
flatten
setattr -set keep 1 w:ahb_regs.done_capture w:ahb_regs.ctrl_write w:ahb_regs.command_request w:ahb_regs.map_done w:ahb_regs.done_overrun w:ahb_regs.hit_count
setattr -set keep 1 w:core_control.capture w:core_control.command_valid w:core_control.command_is_start w:core_control.next_* w:core_control.cfg_*
memory
opt_clean
dffunmap
select -assert-none t:\$dlatch t:\$adlatch t:\$aldff t:\$dffsr t:\$sdff* t:\$dffe t:\$adffe t:\$sr t:\$mem*
delete t:\$scopeinfo
rename -wire -suffix _reg t:\$dff t:\$adff
chtype -map \$dff race_dff -map \$adff race_adff -map ICGx1_ASAP7_75t_R race_icg
select -assert-none t:\$dff t:\$adff t:ICGx1_ASAP7_75t_R
stat
write_verilog -noattr $out_dir/cfar_flat_raw.v
YOSYS

if ! taskset -c $cores yosys -q -l "$out_dir/yosys.log" "$out_dir/flatten.ys" > /dev/null 2>&1; then
    grep -i "error" "$out_dir/yosys.log" | head -5
    echo "RESET_RACE FAIL: yosys, see $out_dir/yosys.log"
    exit 1
fi
{ echo '`timescale 1ns/1ps'; cat "$out_dir/cfar_flat_raw.v"; } > "$out_dir/cfar_flat.v"
echo "flattened netlist: $(awk '/race_dff|race_adff|race_icg/ && /^ +[0-9]+ +/ {printf "%s %s, ", $1, $2}' \
    "$out_dir/yosys.log" | sed 's/, $//')"

# BUILD
if ! taskset -c $cores iverilog -g2012 -s reset_race_tb -o "$out_dir/reset_race.vvp" "$test_dir/reset_race_tb.v" \
        "$test_dir/race_cells.v" "$out_dir/cfar_flat.v" "$tree/sim/fakeram_256x128.v" > "$out_dir/build.log" 2>&1; then
    head -20 "$out_dir/build.log"
    echo "RESET_RACE FAIL: build, see $out_dir/build.log"
    exit 1
fi

# RUN
# Case 1 needs a map per trial, so its trials are split over three simulations, and case 4 over two. At most four
# run at once.
parts=("1 1 6" "1 7 11" "1 12 16" "2 1 1000" "3 1 1000" "4 1 42" "4 43 1000")
for index in "${!parts[@]}"; do
    read -r case_number first last <<< "${parts[$index]}"
    while [ "$(jobs -rp | wc -l)" -ge 4 ]; do wait -n; done
    timeout 900 taskset -c $cores vvp -n "$out_dir/reset_race.vvp" +case=$case_number +first=$first +last=$last \
        +seed=$seed +window=$window > "$out_dir/part_$index.log" 2>&1 &
done
wait

# RESULT
verdict=PASS
summary=""
for case_number in 1 2 3 4; do
    trials=0
    events=0
    failures=0
    failed=0
    inside=0
    captures=0
    inside_captures=0
    for index in "${!parts[@]}"; do
        read -r part_case first last <<< "${parts[$index]}"
        [ "$part_case" = "$case_number" ] || continue
        log="$out_dir/part_$index.log"
        grep "^case $case_number " "$log"
        line=$(grep -E "^CASE $case_number (PASS|FAIL)" "$log")
        if [ -z "$line" ]; then
            tail -3 "$log"
            echo "CASE $case_number FAIL: trials $first to $last ended without a result, see $log"
            failed=1
            continue
        fi
        echo "$line"
        [[ "$line" == *PASS* ]] || failed=1

        # The bank ring's assertion stays in the flattened netlist, and Icarus reports it without stopping.
        if grep -q "^ERROR" "$log"; then
            grep -m 3 -A 1 "^ERROR" "$log"
            echo "CASE $case_number FAIL: assertion in the design, see $log"
            failed=1
        fi
        trials=$((trials + $(grep -c "^case $case_number trial" "$log")))
        failures=$((failures + $(grep -c "^case $case_number .*: FAIL, " "$log")))
        events=$((events + $(grep -c "^RACE" "$log")))
        inside=$((inside + $(grep -c "^case $case_number trial .*, inside the window, " "$log")))
        captures=$((captures + $(grep -c "^case $case_number trial .*, core captured at edge " "$log")))
        inside_captures=$((inside_captures + \
            $(grep -c "^case $case_number trial .*, inside the window, .*, core captured at edge " "$log")))
    done
    passed_note=""
    failed_note=""
    if [ "$case_number" = 4 ]; then
        echo "case 4: the core captured the new command in $inside_captures of $inside trials with the fall inside" \
            "the window, $captures of $trials in all"
        passed_note=" and $inside_captures captures inside the window"
        failed_note=" with $inside_captures captures inside the window"
    fi
    if [ "$trials" -eq 0 ]; then
        failed=1
        echo "CASE $case_number FAIL: no trial run"
    elif [ "$events" -eq 0 ]; then
        failed=1
        echo "CASE $case_number FAIL: no race event logged, so the model never acted"
    elif [ "$case_number" = 4 ] && [ "$inside_captures" -eq 0 ]; then
        failed=1
        echo "CASE 4 FAIL: the core captured in no trial with the fall inside the window, so the case showed nothing"
    fi
    if [ "$failed" -eq 0 ]; then
        summary="$summary case $case_number passed $trials trials with $events race events$passed_note,"
    else
        verdict=FAIL
        summary="$summary case $case_number failed $failures of $trials trials$failed_note,"
    fi
done

ident=$(grep -h "^IDENT" "$out_dir"/part_*.log | head -1)
elapsed=$(( $(date +%s) - started ))
echo "RESET_RACE $verdict:${summary%,} (${ident:-IDENT not read}, $tree, ${elapsed} s)"
[ "$verdict" = PASS ]
