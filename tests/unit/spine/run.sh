#!/bin/sh
# ==============================================================
# run.sh  Build and run the spine unit testbench
# ==============================================================

set -e

# Paths from the repository root; RTL may point at another copy of rtl/
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL:-$root/rtl}
build=${BUILD:-$root/build/unit/spine}
here=$root/tests/unit/spine

mkdir -p "$build"

verilator --binary --timing --assert -j 4 --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style \
  --top-module spine_tb --Mdir "$build/obj" -o spine_tb \
  "$rtl/wmc_pkg.sv" \
  "$root/tests/models/ICGx1_ASAP7_75t_L.sv" \
  "$root/tests/models/AND2x2_ASAP7_75t_L.sv" \
  "$rtl/wmc_check_arm.sv" \
  "$rtl/wmc_clock_gate.sv" \
  "$rtl/wmc_sync2.sv" \
  "$rtl/wmc_reset_sync.sv" \
  "$rtl/wmc_request_buffer.sv" \
  "$rtl/wmc_arbiter.sv" \
  "$rtl/wmc_credit_counter.sv" \
  "$rtl/wmc_reply_fanout.sv" \
  "$rtl/wmc_drain_counter.sv" \
  "$rtl/wmc_event_counters.sv" \
  "$rtl/wmc_register_port.sv" \
  "$rtl/wmc_register_block.sv" \
  "$rtl/wmc_spine.sv" \
  "$here/spine_tb.sv" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

status=0
"$build/obj/spine_tb" +verilator+seed+${SEED:-1} +verilator+rand+reset+2 > "$build/run.log" 2>&1 || status=$?
cat "$build/run.log"

# A crash or a failed assertion fails the run even after a pass line
if [ $status -ne 0 ] || ! grep -q "^SPINE PASS" "$build/run.log" ||
   grep -q -E "^ERROR|Assertion failed|%Error" "$build/run.log"; then
  echo "spine unit test failed"
  exit 1
fi
