#!/usr/bin/env bash
# ==============================================================
# probes.sh  Each of the project's own checks on a bad input
# ==============================================================
# Every probe makes one bad input, most of them from the built results of
# 'make layout' and 'make signoff', and runs one own check on it. A probe
# passes only when the check fails on that input, and, for the hand-written
# abstract case, when the check also passes the good input beside it. Any
# probe that cannot make its input fails.
set -uo pipefail
cd "$(dirname "$0")/../.."

BUILD=${PROBE_BUILD:-build/probes}
THREADS=${THREADS:-4}
rm -rf "$BUILD"
mkdir -p "$BUILD"

# Results of the top that make signoff signed, those of the flow unless
# make probes names others. The sign-off runs are those of make signoff
# unless PROBE_SIGNOFF names another folder of them.
top=${PROBE_TOP:-build/wmc_top}
signoff=${PROBE_SIGNOFF:-build/signoff}
top_signoff=${PROBE_TOP_SIGNOFF:-$signoff/wmc_top}
tile=${PROBE_TILE:-build/wmc_tile}
tile_sdc=${PROBE_TILE_SDC:-constraints/wmc_tile.func.sdc}
tile_signoff=${PROBE_TILE_SIGNOFF:-$signoff/wmc_tile}
activity=${PROBE_ACTIVITY:-build/activity}

passed=0
failed=0

# expect_fail NAME PATTERN COMMAND...: the check must exit 1 on its bad
# input, with a line matching PATTERN that names the fault put in, so that a
# failure for another cause does not count
expect_fail() {
    local name=$1
    local pattern=$2
    shift 2
    local log=$BUILD/$name.log
    "$@" > "$log" 2>&1
    local status=$?
    local line
    line=$(grep -m1 -E "$pattern" "$log")
    if [ "$status" -eq 1 ] && [ -n "$line" ]; then
        printf 'pass  %-20s the check failed: %s\n' "$name" "$line"
        passed=$((passed + 1))
    else
        printf 'FAIL  %-20s exit %d and no line /%s/ on a bad input (%s)\n' "$name" "$status" "$pattern" "$log"
        failed=$((failed + 1))
    fi
}

# expect_pass NAME COMMAND...: the check must pass its good input
expect_pass() {
    local name=$1
    shift
    local log=$BUILD/$name.log
    if "$@" > "$log" 2>&1; then
        printf 'pass  %-20s the check passed its good input\n' "$name"
        passed=$((passed + 1))
    else
        printf 'FAIL  %-20s the check failed its good input (%s)\n' "$name" "$log"
        failed=$((failed + 1))
    fi
}

# made NAME FILE: the bad input exists, or the probe fails
made() {
    if [ -s "$2" ]; then
        return 0
    fi
    printf 'FAIL  %-20s its bad input %s was not made\n' "$1" "$2"
    failed=$((failed + 1))
    return 1
}

# --------------------------------------------------------------
# Abstract: an M8 strap over the keep-out (hand-written case)
# --------------------------------------------------------------

expect_pass abstract_open python3 scripts/check_abstract.py \
    tests/cases/abstract/open.lef tests/cases/abstract/keep_out.def
expect_fail abstract_strap 'OBS on M8 .* over the keep-out' python3 scripts/check_abstract.py \
    tests/cases/abstract/strap_over_keep_out.lef tests/cases/abstract/keep_out.def

# --------------------------------------------------------------
# Layout targets
# --------------------------------------------------------------

targets=(python3 scripts/check_targets.py --tile-netlist "$tile/7_final.v" --tile-def "$tile/7_final.def"
    --tile-lef "$tile/wmc_tile.lef" --top-netlist "$top/7_final.v" --top-def "$top/7_final.def")

# Utilization: the tile's rows cut by a tenth
python3 - "$tile/7_final.def" "$BUILD/tile_rows.def" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
cut = lambda found: f"{found.group(1)}{int(int(found.group(2)) * 0.9)}{found.group(3)}"
text, rows = re.subn(r"(^ROW .* DO )(\d+)( BY 1 )", cut, text, flags=re.M)
if rows:
    open(sys.argv[2], "w").write(text)
PYTHON
made utilization "$BUILD/tile_rows.def" && \
    expect_fail utilization '^MISS  utilization' "${targets[@]}" --tile-def "$BUILD/tile_rows.def"

# Channels: tile 1 moved 1 um east
python3 - "$top/7_final.def" "$BUILD/top_channel.def" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
move = lambda found: f"{found.group(1)}{int(found.group(2)) + 1000}{found.group(3)}"
text, moved = re.subn(r"(- u_tile_1 wmc_tile .*?\( )(\d+)( \d+ \))", move, text)
if moved == 1:
    open(sys.argv[2], "w").write(text)
PYTHON
made channels "$BUILD/top_channel.def" && \
    expect_fail channels '^MISS  channels' "${targets[@]}" --top-def "$BUILD/top_channel.def"

# SLVT share: every RVT cell of the tile swapped for SLVT
sed -E 's/^(\s*[A-Za-z0-9]+)_ASAP7_75t_R(\s)/\1_ASAP7_75t_SL\2/' "$tile/7_final.v" > "$BUILD/tile_slvt.v"
made slvt "$BUILD/tile_slvt.v" && \
    expect_fail slvt '^MISS  SLVT share' "${targets[@]}" --tile-netlist "$BUILD/tile_slvt.v"

# Outline: each level's die one site (54 nm) wider than the fixed outline
python3 - "$tile/4_place.def" "$BUILD/tile_outline.def" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
wider = lambda found: f"{found.group(1)}{int(found.group(2)) + 54}{found.group(3)}"
text, moved = re.subn(r"^(DIEAREA \( 0 0 \) \( )(\d+)( \d+ \) ;)", wider, text, flags=re.M)
if moved == 1:
    open(sys.argv[2], "w").write(text)
PYTHON
made tile_outline "$BUILD/tile_outline.def" && \
    expect_fail tile_outline '^MISS  outline' python3 scripts/check_floorplan.py wmc_tile "$BUILD/tile_outline.def"
# An ECO writes no placement, so its routed DEF stands in
top_placement=$top/4_place.def
[ -s "$top_placement" ] || top_placement=$top/7_final.def
python3 - "$top_placement" "$BUILD/top_outline.def" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
wider = lambda found: f"{found.group(1)}{int(found.group(2)) + 54}{found.group(3)}"
text, moved = re.subn(r"^(DIEAREA \( 0 0 \) \( )(\d+)( \d+ \) ;)", wider, text, flags=re.M)
if moved == 1:
    open(sys.argv[2], "w").write(text)
PYTHON
made top_outline "$BUILD/top_outline.def" && \
    expect_fail top_outline '^MISS  outline' python3 scripts/check_floorplan.py wmc_top "$BUILD/top_outline.def" \
        --lef "$tile/wmc_tile.lef"

# --------------------------------------------------------------
# Scan shift: the first scan input of the tile tied low
# --------------------------------------------------------------

python3 - "$tile/7_final.v" "$BUILD/tile_broken_chain.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text, tied = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text, count=1)
if tied == 1:
    open(sys.argv[2], "w").write(text)
PYTHON
made scan_shift "$BUILD/tile_broken_chain.v" && \
    expect_fail scan_shift 'SCAN FAIL: [0-9]+ faults' env TILE_NETLIST="$BUILD/tile_broken_chain.v" SCAN_BUILD="$BUILD/scan" \
        THREADS="$THREADS" scripts/scan_shift.sh wmc_tile

# --------------------------------------------------------------
# Flat timing: every capacitance of the top's parasitics times 20
# --------------------------------------------------------------

python3 - "$top/7_final.spef" "$BUILD/top_heavy.spef" <<'PYTHON'
import sys
section = None
with open(sys.argv[1]) as spef, open(sys.argv[2] + ".part", "w") as out:
    for line in spef:
        words = line.split()
        if words and words[0].startswith("*"):
            section = words[0]
            if section == "*D_NET" and len(words) == 3:
                line = f"*D_NET {words[1]} {float(words[2]) * 20:g}\n"
        elif section == "*CAP" and len(words) in (3, 4):
            line = " ".join(words[:-1] + [f"{float(words[-1]) * 20:g}"]) + "\n"
        out.write(line)
import os
os.rename(sys.argv[2] + ".part", sys.argv[2])
PYTHON
made flat_timing "$BUILD/top_heavy.spef" && \
    expect_fail flat_timing 'FLAT TIMING FAIL: func setup at SS' env FLAT_CORNER=SS FLAT_MODE=func \
        FLAT_TOP_NETLIST="$top/7_final.v" FLAT_TOP_SPEF="$BUILD/top_heavy.spef" FLAT_TILE_NETLIST="$tile/7_final.v" \
        FLAT_TILE_SPEF="$tile/7_final.spef" FLAT_SESSIONS="SS func" FLAT_TIMING_OUT="$BUILD/flat_timing" \
        THREADS="$THREADS" tools/flat_timing.sh

# --------------------------------------------------------------
# Tile pin budgets: the reply inputs' hold budget raised to 80 ps
# --------------------------------------------------------------

# The top delivers 14 to 33 ps at the reply pins at FF over the release 2.0
# builds and 45 to 54 ps over those of the 1.12 GHz grade, so a budget
# raised to 80 ps must show misses in that class, which has none on the
# tile's SDC. The replies' budget sits on the spine inputs' line in release
# 2.0's SDC and on a line of their own in the grade's, and is matched
# whatever its value, so that a change of budget leaves the probe its input.
sed -E 's/^(set_input_delay .* -min )[0-9]+( +\$(spine|reply)_inputs)$/\180\2/' "$tile_sdc" > "$BUILD/tile_budget.sdc"
if grep -q -- '-min 80 *\$spine_inputs' "$BUILD/tile_budget.sdc"; then
    expect_fail flat_pins 'flat pins func hold at FF: spine-edge inputs, .* [1-9][0-9]* below budget' \
        env FLAT_TILE_SDC="$BUILD/tile_budget.sdc" FLAT_TOP_NETLIST="$top/7_final.v" FLAT_TOP_SPEF="$top/7_final.spef" \
        FLAT_TILE_NETLIST="$tile/7_final.v" FLAT_TILE_SPEF="$tile/7_final.spef" \
        FLAT_SESSIONS="FF func" FLAT_TIMING_OUT="$BUILD/flat_pins" \
        THREADS="$THREADS" tools/flat_timing.sh
else
    printf 'FAIL  %-20s its bad input was not made\n' flat_pins
    failed=$((failed + 1))
fi

# --------------------------------------------------------------
# Hand-off timing: one input delay of the tile's SS SDC 5 ps later
# --------------------------------------------------------------

# The input that starts the worst setup path of the tile's functional
# session at SS gets 5 ps more -max delay, in a copy of the hand-off
# folder whose other files are links to those of make handoff
copy=$BUILD/handoff
mkdir -p "$copy/wmc_tile" "$copy/timing"
for file in build/handoff/wmc_tile/*; do
    ln -s "$PWD/$file" "$copy/wmc_tile/"
done
rm -f "$copy/wmc_tile/wmc_tile.func.ss.sdc"
cp build/handoff/timing/*.log "$copy/timing/" 2>/dev/null
python3 - build/handoff/timing/wmc_tile.func.SS.setup.rpt build/handoff/wmc_tile/wmc_tile.func.ss.sdc \
    "$copy/wmc_tile/wmc_tile.func.ss.sdc" <<'PYTHON'
import re, sys
start = re.search(r"^Startpoint: (\S+) \(input port", open(sys.argv[1]).read(), re.M)
if start:
    port = re.escape(start.group(1))
    later = lambda found: f"{found.group(1)}{float(found.group(2)) + 5:.6f}{found.group(3)}"
    text, changed = re.subn(r"^(set_input_delay )(-?[0-9.]+)( -max .*\[get_ports \{" + port + r"\}\])$", later,
                            open(sys.argv[2]).read(), flags=re.M)
    if changed == 1:
        open(sys.argv[3], "w").write(text)
PYTHON
made handoff_timing "$copy/wmc_tile/wmc_tile.func.ss.sdc" && \
    expect_fail handoff_timing '^wmc_tile +func +SS +setup .*MISS$' env HANDOFF_FOLDER="$copy" \
        HANDOFF_SESSIONS="wmc_tile func SS" THREADS="$THREADS" sh -c "scripts/handoff_timing.sh && \
        python3 scripts/handoff_compare.py --timing $copy/timing --signoff wmc_tile=$tile_signoff \
        --signoff wmc_top=$top_signoff"

# --------------------------------------------------------------
# Hand-off power: a tenth of the tile's toggles taken out
# --------------------------------------------------------------

# Every toggle count of the tile's pin SAIF cut to nine tenths, in a copy
# of the hand-off folder whose other files are links to those of make
# handoff. The tile's power must then fall more than the tolerance.
# make signoff times the hand-off without the SAIF, so a level's pin SAIF
# that make handoff has not written is written here from the block's
# power-virus SAIF of make signoff, as make handoff writes it.
copy=$BUILD/handoff_power
rm -rf "$copy"
mkdir -p "$copy/wmc_tile" "$copy/wmc_top"
for file in build/handoff/wmc_tile/* build/handoff/wmc_top/*; do
    ln -s "$PWD/$file" "$copy/${file#build/handoff/}"
done
pins=$copy/pins
mkdir -p "$pins"
for level in "wmc_tile $tile ${HANDOFF_TILE_SCOPE:?}" "wmc_top $top ${HANDOFF_TOP_SCOPE:?}"; do
    read -r name layout scope <<< "$level"
    if [ -s "build/handoff/$name/$name.pins.saif" ]; then
        cp "build/handoff/$name/$name.pins.saif" "$pins/$name.pins.saif"
    elif [ -s "$activity/wmc_top.saif" ]; then
        python3 scripts/saif_pins.py --saif "$activity/wmc_top.saif" --netlist "$layout/7_final.v" \
            --module "$name" --scope "$scope" --out "$pins/$name.pins.saif" > "$BUILD/handoff_power.$name.pins.log" 2>&1
    fi
done
rm -f "$copy/wmc_tile/wmc_tile.pins.saif" "$copy/wmc_top/wmc_top.pins.saif"
[ -s "$pins/wmc_top.pins.saif" ] && cp "$pins/wmc_top.pins.saif" "$copy/wmc_top/wmc_top.pins.saif"
python3 - "$pins/wmc_tile.pins.saif" "$copy/wmc_tile/wmc_tile.pins.saif" <<'PYTHON'
import re, sys
fewer = lambda found: f"(TC {int(found.group(1)) * 9 // 10})"
text, scaled = re.subn(r"\(TC (\d+)\)", fewer, open(sys.argv[1]).read())
if scaled:
    open(sys.argv[2], "w").write(text)
PYTHON
made handoff_power "$copy/wmc_tile/wmc_tile.pins.saif" && \
    expect_fail handoff_power '^wmc_tile .* MISS$' sh -c "make --no-print-directory handoff-power HANDOFF=$copy \
        HANDOFF_SIGNOFF_TILE=$tile_signoff HANDOFF_SIGNOFF_TOP=$top_signoff THREADS=$THREADS || exit 1"

# --------------------------------------------------------------
# Flat IR: the tile's VDD map 30 mV lower
# --------------------------------------------------------------

mkdir -p "$BUILD/tile_ir"
cp "$tile_signoff"/ir/* "$BUILD/tile_ir/" 2>/dev/null
python3 - "$BUILD/tile_ir/VDD.voltage.csv" <<'PYTHON'
import csv, sys
rows = list(csv.DictReader(open(sys.argv[1], newline="")))
if rows:
    with open(sys.argv[1], "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=list(rows[0]))
        writer.writeheader()
        for row in rows:
            row["Voltage"] = f"{float(row['Voltage']) - 0.030:.6f}"
            writer.writerow(row)
PYTHON
made flat_ir "$BUILD/tile_ir/VDD.voltage.csv" && \
    expect_fail flat_ir 'FLAT IR FAIL: .*VDD' python3 scripts/flat_ir.py --tile-ir "$BUILD/tile_ir" \
        --tile-lef "$tile/wmc_tile.lef" --top-ir "$top_signoff/ir" --top-def "$top/7_final.def" --out "$BUILD/flat_ir"

# --------------------------------------------------------------
# Flat grid IR: no VDD bump, and the load raised to four times
# --------------------------------------------------------------

# The router's command comes from make probes, so that no probe passes for
# want of it
grid_command=${FLAT_GRID_LAYOUT_COMMAND:-}
python3 - "$top/bump_sources.toml" "$BUILD/no_vdd_bumps.toml" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text, emptied = re.subn(r"^sources\.VDD = \[.*?^\]", "sources.VDD = []", text, flags=re.M | re.S)
if emptied == 1:
    open(sys.argv[2], "w").write(text)
PYTHON
if [ -z "$grid_command" ]; then
    printf 'FAIL  %-20s no router command in FLAT_GRID_LAYOUT_COMMAND (run make probes)\n' flat_grid
    failed=$((failed + 1))
else
    grid=(python3 scripts/flat_grid_ir.py --layout-command "$grid_command" --top-def "$top/7_final.def"
        --top-signoff "$top_signoff" --saif "$activity/wmc_top.saif" --tile-def "$tile/7_final.def"
        --tile-db "$tile/7_final.odb" --tile-spef "$tile/7_final.spef" --tile-netlist "$tile/7_final.v"
        --tile-lef "$tile/wmc_tile.lef" --tile-signoff "$tile_signoff")
    made flat_grid_bumps "$BUILD/no_vdd_bumps.toml" && \
        expect_fail flat_grid_bumps 'no feed point for VDD' "${grid[@]}" --tile-power signoff \
            --sources "$BUILD/no_vdd_bumps.toml" --out "$BUILD/flat_grid_bumps"
    expect_fail flat_grid_load 'FLAT GRID FAIL: VDD, VSS over 3 % at 4 times' "${grid[@]}" \
        --sources "$top/bump_sources.toml" --scale 4 --out "$BUILD/flat_grid_load"
fi

# --------------------------------------------------------------
# Activity: a power window that opens before the traffic
# --------------------------------------------------------------

# The window opens at 1000 ns, more than 200 cycles before every SM port
# takes a beat each cycle, and the step reruns the simulator that make
# signoff built
python3 - signoff/wmc_top.toml "$BUILD/activity_window.toml" <<'PYTHON'
import re, sys
text, count = re.subn(r"^from_ns = [0-9.]+$", "from_ns = 1000", open(sys.argv[1]).read(), flags=re.M)
if count == 1:
    open(sys.argv[2], "w").write(text)
PYTHON
made activity_window "$BUILD/activity_window.toml" && \
    expect_fail activity_window 'ACTIVITY FAIL: the power window 1000 to .* is not inside the back-to-back traffic' \
        env ACTIVITY_CONFIG="$BUILD/activity_window.toml" ACTIVITY_SIMULATOR="$activity/obj/wmc_activity" \
        ACTIVITY_OUT="$BUILD/activity_window" tools/activity.sh

# --------------------------------------------------------------
# Four-state: an SM return valid that resets to X
# --------------------------------------------------------------

copy=$BUILD/four_state_copy
mkdir -p "$copy"
cp -r design.json rtl tb tests tools "$copy/"
sed -i "s/sm_rsp_valid    <= 1'b0;/sm_rsp_valid    <= 1'bx;/" "$copy/rtl/wmc_scatter.sv"
if grep -q "sm_rsp_valid    <= 1'bx;" "$copy/rtl/wmc_scatter.sv"; then
    expect_fail four_state 'sm_req_ready or sm_rsp_valid unknown after reset' env OUT="$PWD/$BUILD/four_state" "$copy/tools/four_state.sh"
else
    printf 'FAIL  %-20s its bad input was not made\n' four_state
    failed=$((failed + 1))
fi

# --------------------------------------------------------------
# Own checks in one run: the flat timing of the heavy parasitics first
# --------------------------------------------------------------

# make own-checks with the first check on a bad input must fail, name that
# check, and still hold a verdict of every later check. The scan shift
# runs are left out of this list for their run time.
later="targets abstract four-state"
log=$BUILD/own_checks.log
if made own_checks "$BUILD/top_heavy.spef"; then
    FLAT_TOP_SPEF="$BUILD/top_heavy.spef" FLAT_SESSIONS="SS func" FLAT_TIMING_OUT="$BUILD/own_checks/timing" \
        OUT="$PWD/$BUILD/own_checks/four_state" make --no-print-directory own-checks \
        OWN_CHECKS="flat-timing $later" VERDICTS="$BUILD/own_checks/verdicts" SIGNED_TOP_BUILD="$top" \
        THREADS="$THREADS" > "$log" 2>&1
    status=$?
    missing=""
    for name in $later; do
        grep -qE "^(pass|FAIL)  $name +(\$|failed)" "$log" || missing="$missing $name"
    done
    if [ "$status" -ne 0 ] && grep -qE '^FAIL  flat-timing +failed' "$log" && [ -z "$missing" ]; then
        printf 'pass  %-20s flat timing failed, and %s\n' own_checks \
            "$(grep -E "^(pass|FAIL)  ($(echo $later | tr ' ' '|')) " "$log" | awk '{print $2, $1}' | paste -sd, - | sed 's/,/, /g')"
        passed=$((passed + 1))
    else
        printf 'FAIL  %-20s exit %d, flat timing not failed or no verdict of%s (%s)\n' own_checks "$status" "$missing" "$log"
        failed=$((failed + 1))
    fi
fi

# --------------------------------------------------------------
# ECO start: release 2.0's top with one cell a site off
# --------------------------------------------------------------

# The start check reads the top's final DEF of the flow, which the ECO
# patches, so a start that moved by one cell must stop it
python3 - build/wmc_top/7_final.def "$BUILD/eco_start.def" <<'PYTHON'
import re, sys
shift = lambda found: found.group(1) + str(int(found.group(2)) + 54)
text, count = re.subn(r"(- u_spine\.u_registers\.ack_core\S* \S+ \+ PLACED \( )(\d+)", shift, open(sys.argv[1]).read(), count=1)
if count:
    open(sys.argv[2], "w").write(text)
PYTHON
made eco_start "$BUILD/eco_start.def" && \
    expect_fail eco_start 'eco start: .* has md5 .*the ECO stops' sh -c "make --no-print-directory RELEASE=2.1 eco-start \
        ECO_START_TOP_DEF=$BUILD/eco_start.def || exit 1"

# --------------------------------------------------------------
# ECO wiring: one held net of the signed top a track off
# --------------------------------------------------------------

# The first wire of the first routed net of release 2.0 ends 36 nm further,
# on the ECO's top, which a grade's make builds too
eco_top=build/wmc_top_eco
[ -s "$eco_top/7_final.def" ] || eco_top=$top
python3 - "$eco_top/7_final.def" "$BUILD/eco_wiring.def" <<'PYTHON'
import re, sys
longer = lambda found: found.group(1) + str(int(found.group(2)) + 36) + " * )"
text, count = re.subn(r"(\n *- _\d+_ [^;]*?\+ ROUTED \S+ \( \d+ \d+ \) \( )(\d+) \* \)", longer, open(sys.argv[1]).read(), count=1)
if count:
    open(sys.argv[2], "w").write(text)
PYTHON
made eco_wiring "$BUILD/eco_wiring.def" && \
    expect_fail eco_wiring '^FAIL  untouched nets rerouted: 1,' python3 eco/frozen_wiring.py build/wmc_top/7_final.def \
        "$BUILD/eco_wiring.def"

echo "probes: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
