#!/usr/bin/env bash
# ==============================================================
# run.sh  Build and run the sort and beat merge testbench
# ==============================================================
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/front}
rtl=${RTL_DIR:-$root/rtl}
status=0

# --------------------------------------------------------------
# One build and run per sort width
# --------------------------------------------------------------

for width in 8 4; do
  out=$build/width_$width
  mkdir -p "$out"
  if ! verilator --binary --timing --assert -j 4 -Wno-fatal -GWIDTH=$width \
       --top-module wmc_front_tb --Mdir "$out" -o front_tb \
       "$rtl/wmc_pkg.sv" "$rtl/wmc_compare_exchange.sv" "$rtl/wmc_sort.sv" "$rtl/wmc_beat_merge.sv" \
       "$root/tests/unit/front/wmc_front_tb.sv" > "$out/build.log" 2>&1; then
    echo "width $width: build failed, see $out/build.log"
    status=1
    continue
  fi
  if ! "$out/front_tb" +verilator+seed+${SEED:-1} > "$out/run.log" 2>&1; then
    status=1
  fi
  grep -E "FRONT (PASS|FAIL)" "$out/run.log" || { echo "width $width: no result line"; status=1; }
done

if [ $status -eq 0 ]; then
  echo "FRONT UNIT PASS"
else
  echo "FRONT UNIT FAIL"
fi
exit $status
