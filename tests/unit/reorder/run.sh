#!/usr/bin/env bash
# completion-side unit testbench; arguments are passed to the simulation (e.g. +latency_limit=5)
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/reorder}
cells=${FLOW_HOME:?FLOW_HOME must point at the flow installation}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

sources=(
  "$root/tests/unit/reorder/tb_reorder.sv"
  "$root/rtl/rdma_reorder.sv"
  "$root/rtl/rdma_cpl_decode.sv"
  "$root/rtl/rdma_tag_table.sv"
  "$root/rtl/rdma_write_aligner.sv"
  "$root/rtl/rdma_reorder_banks.sv"
  "$root/rtl/rdma_sram_sp.sv"
  "$root/rtl/rdma_clock_gate.sv"
  "$root/models/fakeram_256x64.sv"
  "$cells"
)
for source in "${sources[@]}"; do
  if [ ! -f "$source" ]; then
    echo "FAIL: missing $source"
    exit 1
  fi
done

# unoptimized C++ builds in half the time and the run stays under a second
mkdir -p "$build"
if ! verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module tb_reorder -Mdir "$build" -o tb_reorder "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "FAIL: build"
  exit 1
fi

status=0
timeout 60 "$build/tb_reorder" "$@" > "$build/sim.log" 2>&1 || status=$?
grep -v '^- ' "$build/sim.log"
if [ "$status" -ne 0 ] || ! grep -q '^PASS$' "$build/sim.log" || ! grep -q '^FIGURE cpl_to_readable_cycles ' "$build/sim.log"; then
  echo "FAIL: simulation (exit $status)"
  exit 1
fi
