#!/usr/bin/env bash
# ==============================================================
# run_bench.sh  Build the testbench and run every bench run
# ==============================================================
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build/bench/verilator}
period_ns=${PERIOD_NS:-0.943}
threads=${THREADS:-4}

# --------------------------------------------------------------
# Sources
# --------------------------------------------------------------

# The design's file list comes from design.json where it exists. The
# kit cells that the RTL instantiates have models of the project's own.
if [ -f design.json ]; then
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
else
  rtl=(rtl/wmc_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/wmc_pkg.sv$'))
fi
models=(tests/models/*.sv)

runs=(
  "+test=workload"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=overflow"
  "+test=credits"
  "+test=reset_core"
  "+test=reset_reg"
  "+test=reset_both"
  "+test=rates"
  "+test=hazards"
  "+test=registers"
  "+test=drain"
)

# --------------------------------------------------------------
# Build
# --------------------------------------------------------------

# Flags follow the sign-off build: unknown values start as zeros, and
# plain -O1 keeps the compile of the long test processes short.
mkdir -p "$build"
verilator --cc --main --exe --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique --output-groups "$threads" --output-split-cfuncs 1000 \
  --top-module wmc_tb -Mdir "$build" -o wmc_tb_sim \
  "${rtl[@]}" "${models[@]}" -f tb/bench.f > "$build/build.log" 2>&1 \
  || { tail -40 "$build/build.log"; exit 1; }
make -s -C "$build" -f Vwmc_tb.mk -j "$threads" OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$build/build.log" 2>&1 \
  || { tail -40 "$build/build.log"; exit 1; }

# --------------------------------------------------------------
# Runs
# --------------------------------------------------------------
failed=0
start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/+//g; s/ /,/g')
  log="$build/$name.log"
  run_start=$(date +%s.%N)

  # The simulator's own report follows $finish, so the verdict is the
  # last line before it.
  if "$build/wmc_tb_sim" +verilator+seed+1 $plusargs +period_ns="$period_ns" > "$log" 2>&1 \
     && [ "$(grep -v -e '^- ' -e '^FIGURE ' "$log" | tail -n 1)" = "BENCH PASS" ] \
     && ! grep -q -e '%Error' -e 'BENCH FAIL' "$log"; then
    verdict=pass
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-28s %-5s %6.2f s  %s\n' "$name" "$verdict" \
    "$(echo "$(date +%s.%N) - $run_start" | bc)" "$(grep -v '^- ' "$log" | tail -n 1)"
done
printf 'total %.2f s, %d of %d runs failed\n' "$(echo "$(date +%s.%N) - $start" | bc)" "$failed" "${#runs[@]}"
[ "$failed" -eq 0 ]
