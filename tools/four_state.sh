#!/usr/bin/env bash
# ==============================================================
# four_state.sh  Bench runs in the four-state simulator
# ==============================================================
# A run fails on any $error or failed assertion (the simulator exits 1), or
# when its last verdict line is not BENCH PASS. The bench itself fails when a
# control output is unknown after reset.
set -uo pipefail
cd "$(dirname "$0")/.."

out=${OUT:-build/four_state}
mkdir -p "$out"

# --------------------------------------------------------------
# File list
# --------------------------------------------------------------

# FOUR_STATE_SOURCES may name a patched copy of design.json, rtl, tb and tests
sources=${FOUR_STATE_SOURCES:-.}
list=$out/files.f
python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/design.json"))["files"]))' "$sources" > "$list"
ls "$sources"/tests/models/*.sv >> "$list"
grep -v '^//' "$sources/tb/bench.f" | sed "s|^|$sources/|" >> "$list"

# Core clock period of the design file, by default that of the sources
design=${FOUR_STATE_DESIGN:-$sources/design.json}
period_ns=$(python3 -c '
import json, sys
try:
    clocks = json.load(open(sys.argv[1]))["clocks"]
    periods = [clock.get("period_ns") for clock in clocks if clock.get("port") == "clk"]
except Exception as error:
    sys.exit(f"design file {sys.argv[1]} unreadable: {error!r}")
if len(periods) != 1 or type(periods[0]) not in (int, float) or periods[0] <= 0:
    sys.exit(f"no period_ns of clk in {sys.argv[1]}")
print(periods[0])' "$design" 2>&1) || { echo "four-state: $period_ns"; exit 1; }

# --------------------------------------------------------------
# Runs: from X, and from two random start states
# --------------------------------------------------------------

runs=(
  "x         +test=workload"
  "x         +test=reset_core"
  "x         +test=reset_both"
  "random:7  +test=reset_both"
  "random:11 +test=reset_reg"
)

failed=0
for entry in "${runs[@]}"; do
  read -r start plusargs <<< "$entry"
  options=()
  if [ "$start" != x ]; then
    options=(--two-state="$start" --two-state-module wmc_top)
  fi
  name=$(echo "$start.$plusargs" | sed 's/+//g; s/:/_/g; s/ /,/g')
  log=$out/$name.log
  poppy sim -f "$list" --threads 4 --top wmc_tb --seed 1 "${options[@]}" $plusargs +period_ns="$period_ns" > "$log" 2>&1
  status=$?
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  if [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ]; then
    printf 'pass  %-32s\n' "$name"
  else
    printf 'FAIL  %-32s exit %d, %s\n' "$name" "$status" "${verdict:-no verdict}"
    grep -m3 -E 'ERROR|Error|error' "$log"
    failed=$((failed + 1))
  fi
done
echo "four-state: $((${#runs[@]} - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
