#!/bin/bash
# Four-state simulation of the RTL after power-up: no control output may be
# unknown once both resets have ended. Extra arguments replace RTL files by
# name (used to show the check failing on a bad copy).
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/fourstate
mkdir -p "$out"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
for replacement in "$@"; do
    name=$(basename "$replacement")
    files=$(echo "$files" | tr ' ' '\n' | sed "s|^rtl/$name\$|$replacement|" | tr '\n' ' ')
done

iverilog -g2012 -o "$out/fourstate.vvp" -s fourstate_tb tb/fourstate_tb.v $files sim/macros/*.v sim/cells/*.v
vvp -n "$out/fourstate.vvp" | tee "$out/fourstate.log"
grep -q "^FOURSTATE PASS" "$out/fourstate.log"
