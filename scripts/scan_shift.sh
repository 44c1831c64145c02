#!/usr/bin/env bash
# ==============================================================
# scan_shift.sh  Scan shift simulation of a final netlist
# ==============================================================

set -euo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
cd "$ROOT"

LEVEL=${1:?usage: scan_shift.sh wmc_tile|wmc_top}
TILE_NETLIST=${TILE_NETLIST:-build/wmc_tile/7_final.v}
TOP_NETLIST=${TOP_NETLIST:-build/wmc_top/7_final.v}
BUILD=${SCAN_BUILD:-build/own_checks/scan/$LEVEL}
THREADS=${THREADS:-4}

fail() {
    echo "SCAN FAIL: $*" >&2
    exit 1
}

scan_flops() {
    grep -cE '^\s*SDFH[A-Za-z0-9]*_ASAP7_75t_[A-Z]+\s' "$1" || true
}

# --------------------------------------------------------------
# Netlists and expected flop count
# --------------------------------------------------------------

case $LEVEL in
    wmc_tile)
        netlists=("$TILE_NETLIST")
        defines=()
        ;;
    wmc_top)
        netlists=("$TOP_NETLIST" "$TILE_NETLIST")
        defines=(+define+SCAN_LEVEL_TOP)
        ;;
    *)
        fail "unknown level $LEVEL"
        ;;
esac
for netlist in "${netlists[@]}"; do
    [[ -s $netlist ]] || fail "missing netlist $netlist"
done

flops=$(scan_flops "$TILE_NETLIST")
chains=4
if [[ $LEVEL == wmc_top ]]; then
    tiles=$(grep -cE '^\s*wmc_tile\s' "$TOP_NETLIST" || true)
    [[ $tiles -eq 8 ]] || fail "$TOP_NETLIST holds $tiles tiles, not 8"
    flops=$(( $(scan_flops "$TOP_NETLIST") + tiles * flops ))
    chains=35
fi
[[ $flops -gt 0 ]] || fail "no scan flops in ${netlists[*]}"

# Long enough to fill a chain twice the mean length
cycles=$(( 2 * (flops + chains - 1) / chains + 64 ))

# --------------------------------------------------------------
# Cell models
# --------------------------------------------------------------

mkdir -p "$BUILD"
libs=$(echo "source flow/common/platform.tcl; puts \$slow_libs" | tclsh)
reads=""
for lib in $libs; do
    reads+="read_liberty -ignore_miss_func $lib; "
done
yosys -q -p "$reads write_verilog -noattr $BUILD/cells.v"

# Liberty gives no function for the clock gates and the physical cells, so
# they are written here: a latch-based gate and empty fill, decap and tap cells
masters=$(cat "${netlists[@]}" | grep -oE '^\s*(ICG|FILLER|DECAP|TAPCELL)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+' | sort -u)
{
    echo '`timescale 1ns / 1ps'
    for master in $masters; do
        case $master in
            ICG*)
                cat <<VERILOG
module $master (output GCLK, input CLK, input ENA, input SE);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule
VERILOG
                ;;
            *)
                echo "module $master ();"
                echo "endmodule"
                ;;
        esac
    done
} > "$BUILD/extra_cells.v"

# --------------------------------------------------------------
# Build and run
# --------------------------------------------------------------

verilator --binary --timing -j "$THREADS" --build-jobs "$THREADS" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING -Wno-MULTIDRIVEN \
    --x-initial unique --x-assign unique \
    --top-module scan_shift_tb "${defines[@]}" \
    --Mdir "$BUILD/obj" -o scan_shift \
    scripts/scan_shift_tb.sv "$BUILD/cells.v" "$BUILD/extra_cells.v" "${netlists[@]}" \
    > "$BUILD/build.log" 2>&1 || { tail -20 "$BUILD/build.log"; fail "build failed"; }

"$BUILD/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+1 \
    +cycles=$cycles +flops=$flops | tee "$BUILD/run.log"
grep -q '^SCAN PASS' "$BUILD/run.log" || fail "$LEVEL chains"
