#!/usr/bin/env bash
# ==============================================================
# activity.sh  Power-virus SAIF of the routed netlists
# ==============================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=${ACTIVITY_OUT:-build/activity}
threads=${THREADS:-4}
top_netlist=${ACTIVITY_TOP_NETLIST:-build/wmc_top/7_final.v}
tile_netlist=${ACTIVITY_TILE_NETLIST:-build/wmc_tile/7_final.v}
mkdir -p "$out"

fail() {
  echo "ACTIVITY FAIL: $*"
  exit 1
}

# --------------------------------------------------------------
# Window of the sign-off power check
# --------------------------------------------------------------

config=${ACTIVITY_CONFIG:-signoff/wmc_top.toml}
read -r from_ns to_ns < <(python3 -c '
import sys, tomllib
power = tomllib.load(open(sys.argv[1], "rb"))["power"]
print(power["from_ns"], power["to_ns"])' "$config") || fail "no [power] window in $config"

# The bench runs at the core clock period of the configuration's design
# file, as in the sign-off's own bench runs
period_ns=$(python3 -c '
import json, sys, tomllib
config = sys.argv[1]
design = tomllib.load(open(config, "rb")).get("design")
if not isinstance(design, str):
    sys.exit(f"no design file in {config}")
try:
    clocks = json.load(open(design))["clocks"]
    periods = [clock.get("period_ns") for clock in clocks if clock.get("port") == "clk"]
except Exception as error:
    sys.exit(f"design file {design} of {config} unreadable: {error!r}")
if len(periods) != 1 or type(periods[0]) not in (int, float) or periods[0] <= 0:
    sys.exit(f"no period_ns of clk in {design}")
print(periods[0])' "$config" 2>&1) || fail "$period_ns"
run_plusargs="+verilator+seed+1 +test=workload +period_ns=$period_ns"

# --------------------------------------------------------------
# Cell models and build
# --------------------------------------------------------------

# A simulator that this script built before may be given in
# ACTIVITY_SIMULATOR, which skips the build
simulator=${ACTIVITY_SIMULATOR:-$out/obj/wmc_activity}
if [ -z "${ACTIVITY_SIMULATOR:-}" ]; then
  for netlist in "$top_netlist" "$tile_netlist"; do
    [ -s "$netlist" ] || fail "missing $netlist"
  done
  libs=$(echo 'source flow/common/platform.tcl; puts [platform_libs TT]' | tclsh)
  python3 scripts/cell_models.py --out "$out/cells.sv" $(printf -- '--lib %s ' $libs) \
    "$top_netlist" "$tile_netlist" || fail "cell models"

  sources=${ACTIVITY_SOURCES:-.}
  mapfile -t bench < <(grep -v -e '^//' -e '^$' "$sources/tb/bench.f" | sed "s|^|$sources/|")

  # The harness reads the clock and the SM port nets of the bench through VPI
  printf '%s\n' '`verilator_config' 'public_flat_rd -module "wmc_tb" -var "clk"' \
    'public_flat_rd -module "wmc_tb" -var "sm_req_valid"' 'public_flat_rd -module "wmc_tb" -var "sm_req_ready"' \
    > "$out/ports.vlt"
  poppy verilate --cc --exe --timing --vpi --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique --output-groups "$threads" --output-split-cfuncs 1000 \
    --top-module wmc_tb -Mdir "$out/obj" -o wmc_activity \
    "$out/ports.vlt" "$out/cells.sv" "$tile_netlist" "$top_netlist" "${bench[@]}" tb/wmc_activity.cpp \
    > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "build"; }
  make -s -C "$out/obj" -f Vwmc_tb.mk -j "$threads" OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; fail "compile"; }
fi
[ -x "$simulator" ] || fail "no simulator $simulator"

# --------------------------------------------------------------
# Workload run
# --------------------------------------------------------------

# Run twice: over the window, and opened and closed at its first event,
# which gives each net's value at the opening
run() {
  local name=$1 to=$2
  "$simulator" $run_plusargs +window_from_ns="$from_ns" +window_to_ns="$to" \
    +saif="$out/$name.saif" > "$out/$name.log" 2>&1
  local status=$?
  [ "$status" -eq 0 ] || fail "run exited $status (see $out/$name.log)"
  [ "$(grep -v -e '^- ' -e '^FIGURE ' -e '^ACTIVITY ' "$out/$name.log" | tail -n 1)" = "BENCH PASS" ] \
    || fail "the workload run did not pass (see $out/$name.log)"
}
run window "$to_ns"

# Window inside the back-to-back traffic
read -r traffic_from traffic_to first_cycle last_cycle < <(awk '/^ACTIVITY traffic / {print $3, $6, $9, $11}' "$out/window.log")
[ -n "${last_cycle:-}" ] || fail "no traffic interval in $out/window.log"
traffic=$(awk -v from="$traffic_from" -v to="$traffic_to" 'BEGIN {printf "%.3f to %.3f ns", from / 1000, to / 1000}')
echo "traffic: every SM port takes a beat each cycle from $traffic (cycles $first_cycle to $last_cycle at $period_ns ns)"
awk -v from="$from_ns" -v to="$to_ns" -v first="$traffic_from" -v last="$traffic_to" \
  'BEGIN {exit !(from * 1000 >= first && to * 1000 <= last)}' \
  || fail "the power window $from_ns to $to_ns ns of $config is not inside the back-to-back traffic of the run at $period_ns ns, $traffic"

run opening "$from_ns"
opened=$(awk '/^ACTIVITY opened/ {print $3}' "$out/window.log")
[ -n "$opened" ] || fail "no opening time in $out/window.log"
[ "$opened" = "$(awk '/^ACTIVITY opened/ {print $3}' "$out/opening.log")" ] || fail "the two runs opened at different times"

python3 scripts/saif_window.py "$out/window.saif" "$out/opening.saif" "$opened" "$out/wmc_top.saif" \
  "Power-virus activity of wmc_top, scope TOP/wmc_tb/dut, routed netlists of both levels" \
  "Bench run: workload test, $run_plusargs, simulator build of tools/activity.sh" \
  "Window: $from_ns to $to_ns ns of the run, the sign-off power window" \
  || fail "window"
grep -E '^FIGURE|^BENCH' "$out/window.log"
echo "ACTIVITY PASS: $out/wmc_top.saif"
