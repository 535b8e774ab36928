#!/usr/bin/env bash
# =============================================================================
# run.sh : build and run the register-ring node unit testbench
# =============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/ring"
build="${RING_UNIT_BUILD:-$root/build/ring/unit}"

mkdir -p "$build"

cells="${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY=#0 --timescale 1ns/1ps \
  --top-module ring_tb --Mdir "$build" -o ring_tb \
  "$root/rtl/rptr_sync.sv" \
  "$root/rtl/rptr_reset_sync.sv" \
  "$root/rtl/rptr_clock_gate.sv" \
  -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
  "$root/rtl/rptr_ring.sv" \
  "$here/ring_tb.sv" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

"$build/ring_tb" | tee "$build/run.log"
grep -v "^- " "$build/run.log" | tail -n 1 | grep -qx "RING UNIT PASS"
