#!/bin/bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$repo/build/unit_segment}
tests="bytes line_rate one_beat one_channel packed credit1 slot_reuse reserve pool small flush"
rtl="$repo/rtl/rdma_clock_gate.sv $repo/rtl/rdma_priority_encoder.sv $repo/rtl/rdma_rr_arbiter.sv
     $repo/rtl/rdma_issuer.sv $repo/rtl/rdma_scheduler.sv $repo/rtl/rdma_segmenter.sv"

mkdir -p "$build"
passed=0
failed=0

# lint at both ends of the channel range
for channels in 64 48; do
  for top in rdma_issuer rdma_scheduler rdma_segmenter; do
    if verilator --lint-only -Wall -GCHANNELS=$channels --top-module $top "$here/ICGx1_ASAP7_75t_R.sv" $rtl \
         > "$build/lint_${top}_$channels.log" 2>&1; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      echo "FAIL lint $top at $channels channels"
      head -20 "$build/lint_${top}_$channels.log"
    fi
  done
done

for channels in 64 48; do
  echo "$channels channels"
  mkdir -p "$build/$channels"
  verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -GCHANNELS=$channels \
    --top-module tb_segment --Mdir "$build/$channels" -o tb_segment \
    "$here/ICGx1_ASAP7_75t_R.sv" $rtl "$here/tb_segment.sv" > "$build/$channels/build.log" 2>&1 ||
    { tail -40 "$build/$channels/build.log"; exit 1; }

  for t in $tests; do
    log="$build/$channels/$t.log"
    if timeout 60 "$build/$channels/tb_segment" +test="$t" > "$log" 2>&1 && grep -q "^PASS $t" "$log"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
    grep -E "^(PASS|FAIL|ERROR|FIGURE|%Error|%Warning)|packets," "$log" | head -30 || true
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
