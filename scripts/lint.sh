#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

# Warnings are fatal under -Wall, so any warning gives a nonzero exit.
verilator --lint-only -Wall --top-module sanok_csi rtl/*.v sim/macros/*.v sim/cells/*.v 2>&1 | grep '^%'
status=${PIPESTATUS[0]}

if [ "$status" -ne 0 ]; then
    echo "lint: failed"
    exit 1
fi
echo "lint: clean"
