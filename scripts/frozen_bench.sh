#!/bin/bash
# Runs the testbench steps that show the defects of the frozen RTL, each alone, on the RTL of a commit
# (default 0732cec) or of a folder, and passes only when every step fails there.
# Usage: scripts/frozen_bench.sh [commit | folder]
set -uo pipefail
cd "$(dirname "$0")/.."

source=${1:-0732cec}
build=${FROZEN_BUILD:-build/frozen}
rm -rf "$build"
mkdir -p "$build/logs"

# steps, one run each
steps=(
    "+test=reset_ring +step=first_read"
    "+test=reset_ring +step=first_forward"
    "+test=reset_ring +step=window_write"
    "+test=reset_ring +step=window_read"
    "+test=short_symbols"
    "+test=occasions +part=1"
    "+test=occasions +part=2"
    "+test=occasions +part=3"
    "+test=occasions +part=4"
    "+test=occasions +part=5"
)

# the RTL under test, or a bench already built from it (FROZEN_SIM)
if [ -n "${FROZEN_SIM:-}" ]; then
    rtl=
elif [ -d "$source" ]; then
    rtl=$source
else
    git rev-parse --verify -q "$source^{commit}" >/dev/null || { echo "frozen bench: no commit $source"; exit 1; }
    mkdir -p "$build/tree"
    git archive "$source" rtl | tar -x -C "$build/tree" || { echo "frozen bench: rtl of $source not read"; exit 1; }
    rtl=$build/tree/rtl
fi

# design.json's files with rtl/ taken from the source
[ -n "${FROZEN_SIM:-}" ] || python3 - "$build" "$rtl" <<'EOF' || exit 1
import json, os, sys
build, rtl = sys.argv[1:]
design = json.load(open("design.json"))
models = [m["model"] for m in design.get("macros") or [] if m.get("model")]
files = []
for name in design["files"]:
    if name.startswith("rtl/"):
        name = os.path.join(rtl, name[4:])
        if not os.path.exists(name):
            sys.exit("frozen bench: %s is missing" % name)
    files.append(name)
for name in ["sim/cells/ICGx1_ASAP7_75t_L.v"] + models + design["bench"]["files"]:
    if name not in files:
        files.append(name)
open(build + "/files.txt", "w").write("\n".join(files) + "\n")
open(build + "/top.txt", "w").write(design["bench"]["top"] + "\n")
EOF

sim=${FROZEN_SIM:-$build/obj/sim}
[ -n "${FROZEN_SIM:-}" ] || scripts/build_bench.sh "$build/obj" "$(cat "$build/top.txt")" "$build/files.txt"
if [ ! -x "$sim" ]; then
    grep -m 20 '%Error' "$build/build.log"
    echo "frozen bench: build failed, see $build/build.log"
    exit 1
fi

period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# each step must end without BENCH PASS, on a BENCH FAIL of its own
missed=0
for plusargs in "${steps[@]}"; do
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    log="$build/logs/$name.log"
    timeout 600 "$sim" +verilator+seed+1 $plusargs +period_ns=$period > "$log" 2>&1
    status=$?
    if grep -q '^BENCH FAIL' "$log" && ! grep -q '^BENCH PASS' "$log"; then
        printf '%-40s caught\n' "$name"
        grep -m 1 '^BENCH FAIL' "$log" | cut -c1-160 | sed 's/^/    /'
    elif [ $status -eq 124 ]; then
        printf '%-40s time-out, not counted as caught\n' "$name"
        missed=1
    else
        printf '%-40s missed (exit %d)\n' "$name" $status
        missed=1
    fi
done

if [ $missed -ne 0 ]; then
    echo "frozen bench: FAIL, a step passed or did not finish on the RTL of $source"
    exit 1
fi
echo "frozen bench: every step caught a defect of $source"
