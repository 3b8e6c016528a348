#!/bin/sh
# Builds the top-level testbench with Verilator and runs every plusargs entry
# of design.json from the repository root. Usage: scripts/run_bench.sh [pattern]
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
mkdir -p "$build/logs"

# sources, bench top, runs and clock period from design.json
python3 - "$build" <<'EOF' || exit 1
import json, sys
build = sys.argv[1]
design = json.load(open("design.json"))
bench = design["bench"]
# kit cells and memory macros come from their simulation models
models = [m["model"] for m in design.get("macros") or [] if m.get("model")]
cells = ["sim/cells/ICGx1_ASAP7_75t_L.v"]
files = design["files"] + [f for f in cells + models if f not in design["files"]] + bench["files"]
period = design["clocks"][0]["period_ns"]
with open(build + "/files.txt", "w") as out:
    out.write("\n".join(files) + "\n")
with open(build + "/top.txt", "w") as out:
    out.write(bench["top"] + "\n")
with open(build + "/runs.txt", "w") as out:
    for run in bench["plusargs"]:
        out.write("%s +period_ns=%s\n" % (run, period))
EOF

# built with the sign-off's bench options but for the testbench's largest file
# (scripts/build_bench.sh); the runs' CPU seconds are summed as the sign-off does
top=$(cat "$build/top.txt")
scripts/build_bench.sh "$build/obj" "$top" "$build/files.txt" ${BENCH_VERILATOR_FLAGS:-}
if [ ! -x "$build/obj/sim" ]; then
    grep -m 20 '%Error' "$build/build.log"
    echo "bench build failed, see $build/build.log"
    exit 1
fi

failed=0
total=0
while read -r plusargs; do
    case "$plusargs" in
        *"${1:-}"*) ;;
        *) continue ;;
    esac
    name=$(echo "$plusargs" | sed 's/ +period_ns=.*//; s/^+//; s/ +/,/g')
    log="$build/logs/$name.log"
    "$build/obj/sim" +verilator+seed+1 $plusargs > "$log" 2>&1
    status=$?
    seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log")
    seconds=${seconds:-0}
    total=$(echo "$total + $seconds" | bc)

    # Verilator's own closing lines begin with a dash
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
        verdict=PASS
    else
        verdict=FAIL
        failed=1
    fi
    printf '%-24s %s %6.1f s cpu\n' "$name" "$verdict" "$seconds"
    grep '^FIGURE' "$log" | sed 's/^/    /'
    [ $verdict = FAIL ] && grep -m 3 'BENCH FAIL\|%Error' "$log" | sed 's/^/    /'
done < "$build/runs.txt"
printf 'all runs %.1f s cpu\n' "$total"
exit $failed
