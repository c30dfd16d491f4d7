#!/bin/bash
# Usage: tests/scan_shift/run.sh DATABASE CHAIN_TABLE WORK_DIR
# Set CFAR_NETLIST to simulate a netlist that is already written (the database is then not read).
set -uo pipefail

database=$1
chains=$2
work=$3
here=$(cd "$(dirname "$0")" && pwd)
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$work"

fail() {
  echo "FAIL $*"
  exit 1
}

# NETLIST
netlist=${CFAR_NETLIST:-$work/netlist.v}
if [ -z "${CFAR_NETLIST:-}" ]; then
  CFAR_DATABASE=$database CFAR_NETLIST=$netlist openroad -no_init -exit "$here/write_netlist.tcl" \
    > "$work/write_netlist.log" 2>&1 || fail "write_verilog on $database (see $work/write_netlist.log)"
fi
[ -s "$netlist" ] || fail "no netlist at $netlist"
[ -s "$chains" ] || fail "no chain table at $chains"

# The kit has Verilog models for RVT only, so the LVT and SLVT cells take them by name.
sed -E -e 's/\b([A-Za-z0-9]+)_ASAP7_75t_(L|SL)\b/\1_ASAP7_75t_R/g' \
  -e 's/\b(SDFHx[1-4])_ASAP7_75t_R\b/\1_with_delay/g' "$netlist" > "$work/netlist_sim.v"

# Every scan flop of the netlist must be on a chain of the table.
flops=$(grep -cE '^\s*SDFHx[1-4]_with_delay ' "$work/netlist_sim.v")
listed=$(($(wc -l < "$chains") - 1))
echo "scan flops in the netlist: $flops, in the chain table: $listed"
[ "$flops" -eq "$listed" ] || fail "the chain table lists $listed flops, the netlist holds $flops"

lengths=$(awk -F '\t' 'NR > 1 { count[$1]++ } END { for (chain = 0; chain < 9; chain++) printf "+length%d=%d ", chain, count[chain] }' "$chains")
echo "expected lengths: $lengths"

# SIMULATION
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
  "$here/scan_shift_tb.v" "$here/scan_flop_delay.v" "$work/netlist_sim.v" \
  "$here/../../sim/fakeram_256x128.v" "$models/empty.v" \
  "$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  > "$work/iverilog.log" 2>&1 || fail "iverilog (see $work/iverilog.log)"
timeout 1200 vvp -n "$work/scan_shift.vvp" $lengths > "$work/vvp.log" 2>&1
status=$?
grep -E '^(PASS|FAIL|SCAN)' "$work/vvp.log"
[ $status -eq 0 ] || fail "vvp ended with status $status (see $work/vvp.log)"

passed=$(grep -c '^PASS chain' "$work/vvp.log")
if [ "$passed" -ne 9 ] || grep -q '^FAIL' "$work/vvp.log"; then
  echo "SCAN SHIFT FAIL: $passed of 9 chains passed"
  exit 1
fi
echo "SCAN SHIFT PASS"
