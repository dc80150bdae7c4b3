#!/bin/bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$repo/build/unit_segment}
tests="bytes line_rate credit1 slot_reuse reserve pool small flush"

mkdir -p "$build"
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_segment --Mdir "$build" -o tb_segment \
  "$here/ICGx1_ASAP7_75t_R.sv" \
  "$repo/rtl/rdma_clock_gate.sv" \
  "$repo/rtl/rdma_rr_arbiter.sv" \
  "$repo/rtl/rdma_issuer.sv" \
  "$repo/rtl/rdma_scheduler.sv" \
  "$repo/rtl/rdma_segmenter.sv" \
  "$here/tb_segment.sv" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

passed=0
failed=0
for t in $tests; do
  if timeout 60 "$build/tb_segment" +test="$t" > "$build/$t.log" 2>&1 && grep -q "^PASS $t" "$build/$t.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  grep -E "^(PASS|FAIL|ERROR|FIGURE|%Error|%Warning|\[)|packets," "$build/$t.log" | head -30 || true
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
