#!/bin/sh
# Builds a Verilator binary of the top-level testbench.
# Usage: scripts/build_bench.sh OBJ_DIR TOP FILES_LIST [verilator options...]
# Writes OBJ_DIR/sim, and the build's output to OBJ_DIR/../build.log.
#
# The options are those of the sign-off's bench check (OPT_FAST and
# OPT_GLOBAL at -O1), so that the runs' CPU seconds compare with its figure.
# With BENCH_LARGE_O0=1, any generated file over 8 MB is compiled at -O0
# before the rest, and the log names each such file. Verilator writes the
# testbench's main initial block, all its tasks inlined, as one coroutine of
# about 250,000 lines in one file. Beside a detailed route on this machine,
# gcc -O1 took 42 minutes on that file, and the build with the twelve runs
# 45 min 35 s; with that file at -O0 (about one minute), 7 min 33 s.
# The twelve runs then took 46.8 s of CPU against 36.4 s, so their sum is not
# the bench figure. CI's bench-checks and frozen-bench build so.
set -u
obj=$1
top=$2
files=$3
shift 3
log=$(dirname "$obj")/build.log
opt="OPT_FAST=-O1 OPT_GLOBAL=-O1"

rm -rf "$obj"
{
    verilator --cc --exe --main --timing -Wno-fatal --x-initial unique --x-assign unique \
        "$@" --top-module "$top" --Mdir "$obj" -o sim $(cat "$files") || exit 1
    # the precompiled headers first, at the options of the rest; the large
    # files include the header itself, since a -O1 header is refused at -O0
    make -C "$obj" -f "V$top.mk" $opt "V${top}__pch.h.fast.gch" "V${top}__pch.h.slow.gch" || exit 1
    large=
    [ "${BENCH_LARGE_O0:-0}" = 1 ] && large=$(find "$obj" -maxdepth 1 -name '*.cpp' -size +8M | sort)
    for source in $large; do
        echo "build_bench: $(basename "$source") compiled at -O0"
        make -C "$obj" -f "V$top.mk" OPT_FAST=-O0 OPT_GLOBAL=-O1 \
            VK_PCH_I_FAST="-include V${top}__pch.h" VK_PCH_I_SLOW="-include V${top}__pch.h" \
            "$(basename "${source%.cpp}").o" || exit 1
    done
    make -C "$obj" -f "V$top.mk" -j 2 $opt || exit 1
} > "$log" 2>&1
