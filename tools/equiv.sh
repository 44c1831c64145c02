#!/bin/bash
# ==============================================================
# equiv.sh  Prove a placed netlist equal to the RTL with eqcheck
# ==============================================================

set -euo pipefail

threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET_S:-1800}

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with the inputs one folder below.
mkdir -p "$EQUIV_DIR/in"
work=$(realpath "$EQUIV_DIR")
root=$(pwd)
rm -rf "$work/in/stages" "$work/report.json" "$work/equiv.log"

# --------------------------------------------------------------
# Reference
# --------------------------------------------------------------

lib_options=()
for lib in $EQUIV_LIBS; do
    lib_options+=(--lib "$lib")
done
remove_options=()
for port in $EQUIV_SCAN_OUTPUTS; do
    remove_options+=(--remove-port "$port")
done
parameter_options=()
for parameter in ${EQUIV_PARAMETERS:-}; do
    parameter_options+=(-G "$parameter")
done
rtl=()
for file in $EQUIV_RTL; do
    rtl+=("$root/$file")
done

gatesyn ref --top "$EQUIV_TOP" "${lib_options[@]}" "${remove_options[@]}" "${parameter_options[@]}" \
    --threads "$threads" --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${rtl[@]}"

# --------------------------------------------------------------
# Netlist copy without scan outputs and taps
# --------------------------------------------------------------

# The scan outputs are wired only after synthesis, so they become inner
# wires here. Tap cells have no function and no timing view.
python3 - "$EQUIV_NETLIST" "$work/in/net.v" $EQUIV_SCAN_OUTPUTS <<'PYTHON'
import re
import sys
source, target, *ports = sys.argv[1:]
text = open(source).read()
text = re.sub(r"^\s*TAPCELL_\S+\s+\S+\s*\(\s*\);\n", "", text, flags=re.M)
header, _, body = text.partition(");")
for port in ports:
    header = re.sub(rf"\s*\b{re.escape(port)}\s*,", "", header)
    header = re.sub(rf",\s*\b{re.escape(port)}\s*$", "", header)
    body = re.sub(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;)", r"\1wire\2", body, flags=re.M)
open(target, "w").write(header + ");" + body)
PYTHON

cp -r "$root/$EQUIV_STAGES" "$work/in/stages"

# --------------------------------------------------------------
# Job
# --------------------------------------------------------------

libs=""
for lib in $EQUIV_LIBS; do
    libs+="${libs:+, }'$lib'"
done
clocks=""
for clock in $EQUIV_CLOCKS; do
    clocks+="${clocks:+, }'$clock'"
done

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: [$libs]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'equiv.log'
JOB

cd "$work"
eqcheck --config job.yaml
