#!/bin/sh
# bring-up smoke test of the top level: run.sh [loop_len] [batches]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/core/smoke}
mkdir -p "$build"
cd "$root"
verilator --binary -j 3 --timing -Wno-fatal -Wno-lint -Wno-style --assert \
  -Irtl --top-module smoke_tb --Mdir "$build" -o smoke \
  tests/unit/core/smoke_tb.sv tests/unit/core/icg_model.v tb/models/fakeram_256x128.v \
  rtl/*.v > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
"$build/smoke" +loop_len="${1:-1}" +batches="${2:-1}" | tee "$build/run_L${1:-1}.log"
grep -q " 1 passed, 0 failed" "$build/run_L${1:-1}.log"
