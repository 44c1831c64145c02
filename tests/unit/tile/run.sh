#!/usr/bin/env bash
# ==============================================================
# run.sh  Build and run the tile testbench at both sort widths
# ==============================================================
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_tile}
rtl=${RTL_DIR:-$root/rtl}
status=0

files=(wmc_pkg.sv wmc_check_arm.sv wmc_clock_gate.sv wmc_compare_exchange.sv wmc_sort.sv wmc_beat_merge.sv
       wmc_tile_input.sv wmc_beat_buffer.sv wmc_merge_compare.sv wmc_merge_table.sv
       wmc_thread_table.sv wmc_warp_slots.sv wmc_issue_queue.sv wmc_reply_buffer.sv
       wmc_scatter.sv wmc_tile.sv)
sources=()
for file in "${files[@]}"; do
  sources+=("$rtl/$file")
done

# Cell models that the clock gate wrapper may instantiate
if [ -d "$root/tests/models" ]; then
  sources+=("$root"/tests/models/*.sv)
fi

# --------------------------------------------------------------
# Lint, then one build and run per sort width
# --------------------------------------------------------------

for width in 8 4; do
  out=$build/width_$width
  mkdir -p "$out"
  if ! verilator --lint-only -Wall -GWIDTH=$width --top-module wmc_tile "$root/tests/unit/tile/lint.vlt" \
       "${sources[@]}" > "$out/lint.log" 2>&1; then
    echo "width $width: lint failed, see $out/lint.log"
    status=1
  fi
  if ! verilator --binary --timing --assert -j 4 -Wno-fatal -GWIDTH=$width \
       --top-module wmc_tile_tb --Mdir "$out" -o tile_tb \
       "${sources[@]}" "$root/tests/unit/tile/wmc_tile_tb.sv" > "$out/build.log" 2>&1; then
    echo "width $width: build failed, see $out/build.log"
    status=1
    continue
  fi
  "$out/tile_tb" +verilator+seed+${SEED:-1} > "$out/run.log" 2>&1
  grep -E "FIGURE|TILE (PASS|FAIL)" "$out/run.log"
  grep -q "TILE PASS" "$out/run.log" || status=1

  # The cache model corrupts every word, which the bench must catch
  "$out/tile_tb" +verilator+seed+${SEED:-1} +corrupt > "$out/corrupt.log" 2>&1
  if grep -q "TILE PASS" "$out/corrupt.log"; then
    echo "width $width: corrupted replies passed"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "TILE UNIT PASS"
else
  echo "TILE UNIT FAIL"
fi
exit $status
