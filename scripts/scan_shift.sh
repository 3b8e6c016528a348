#!/bin/bash
# Scan shift simulation of a netlist.
# Usage: scripts/scan_shift.sh NETLIST CHAINS DIR, where CHAINS is written by
# scripts/scan_chains.py --summary from the same layout.
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=$1
chains=$2
out=$3
simulator=${SCAN_SIMULATOR:-verilator}
limit=${SCAN_TIME_LIMIT:-3600}
mkdir -p "$out"
rm -f "$out/scan_shift.log"
for file in "$netlist" "$chains"; do
    [ -s "$file" ] || { echo "SCAN SHIFT FAIL: $file is missing or empty"; exit 1; }
done

# cell models from the SS Liberty files
# The clock gate has no Liberty function and comes from sim/cells instead.
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
commands=""
for vt in L SL R; do
    for group in AO INVBUF OA SIMPLE SEQ; do
        for library in "$platform"/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib*; do
            [ -e "$library" ] || { echo "SCAN SHIFT FAIL: no $group ${vt}VT library"; exit 1; }
            commands+="read_liberty -ignore_miss_func $library; "
        done
    done
done
yosys -q -l "$out/cells.log" -p "$commands write_verilog -noattr $out/cells.v" > /dev/null
# The clock gate's model is written for the low-threshold cell. The tree's
# trim swaps some gates to the super-low-threshold flavour, which has the same
# function and pins, so its model is the same one under that cell's name.
sed 's/\bICGx1_ASAP7_75t_L\b/ICGx1_ASAP7_75t_SL/' sim/cells/ICGx1_ASAP7_75t_L.v > "$out/ICGx1_ASAP7_75t_SL.v"
gates="sim/cells/ICGx1_ASAP7_75t_L.v $out/ICGx1_ASAP7_75t_SL.v"
memories=$(python3 -c 'import json; print(" ".join(m["model"] for m in json.load(open("design.json"))["macros"]))')

case $simulator in
icarus)
    iverilog -g2005 -o "$out/scan_shift.vvp" -s scan_shift_tb \
        tb/scan_shift_tb.v "$netlist" "$out/cells.v" $gates $memories
    timeout "$limit" vvp -n "$out/scan_shift.vvp" +chains="$chains" | tee "$out/scan_shift.log"
    ;;
verilator)
    # The netlist's C++ takes 25 minutes to compile at -Os and 4 at -O0,
    # while the shift runs in about 2 s either way. The clock tree's load
    # cells leave their outputs open, hence PINMISSING.
    verilator --binary --timing -j 2 -O1 -Wno-LATCH -Wno-PINMISSING \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        --top-module scan_shift_tb --Mdir "$out/verilator" -o scan_shift \
        tb/scan_shift_tb.v "$netlist" "$out/cells.v" $gates $memories > "$out/verilator.log"
    timeout "$limit" "$out/verilator/scan_shift" +chains="$chains" | tee "$out/scan_shift.log"
    ;;
*)
    echo "SCAN SHIFT FAIL: unknown simulator $simulator"
    exit 1
    ;;
esac
grep -q "^SCAN SHIFT PASS" "$out/scan_shift.log"
