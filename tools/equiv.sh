#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# equiv.sh : eqcheck of a gate netlist against the RTL
# ----------------------------------------------------------------------------
set -euo pipefail

netlist=$1
[ -f "$netlist" ] || { echo "equiv: no netlist at $netlist" >&2; exit 1; }

# eqcheck refuses paths through links and inputs in its own folder, so the job
# runs in the real folder with its inputs one level below.
work=$(realpath -m "$EQUIV_DIR")
rm -rf "$work"
mkdir -p "$work/in"

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

lib_args=()
for lib in $SYNTH_LIBS; do
    lib_args+=(--lib "$lib")
done

"$SYNTH_EXE" ref --top "$DESIGN_TOP" -G NUM_CLIENTS="$NUM_CLIENTS" "${lib_args[@]}" \
    --remove-port scan_out --findings "$work/in/ref.findings" \
    -o "$work/in/ref.v" $RTL_FILES 2> "$work/ref.log"

# A gate netlist may stand in for the RTL (EQUIV_GOLDEN), such as the
# synthesis of a changed RTL against the layout patched to it; the reference
# run above then gives only the list of macros.
if [ -n "${EQUIV_GOLDEN:-}" ]; then
    [ -f "$EQUIV_GOLDEN" ] || { echo "equiv: no golden netlist at $EQUIV_GOLDEN" >&2; exit 1; }
    python3 "$(dirname "$0")/remove_port.py" scan_out < "$EQUIV_GOLDEN" > "$work/in/ref.v"
    SYNTH_STAGES=""
fi

# ----------------------------------------------------------------------------
# Candidate
# ----------------------------------------------------------------------------

# Scan outputs are compared by the scan shift simulation, not here.
python3 "$(dirname "$0")/remove_port.py" scan_out < "$netlist" > "$work/in/netlist.v"

if [ -n "$SYNTH_STAGES" ] && [ -d "$SYNTH_STAGES" ]; then
    cp -r "$SYNTH_STAGES" "$work/in/stages"
    hints="hints: ['in/stages']"
else
    hints=""
fi

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

# An x of the RTL (a read past the end of an array) may be matched by either
# value, as in the sign-off's own comparison with the RTL.
libs=$(printf "'%s', " $SYNTH_LIBS)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: [${libs%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [core_clk, rx_clk0, rx_clk1, rx_clk2, ring_clk, scan_clk]
control_rule: off
constants: {scan_en: 0}
reset: {core_rst_n: 0, rx_rst_n0: 0, rx_rst_n1: 0, rx_rst_n2: 0, ring_rst_n: 0}
reset_cycles: 8
report_json: result.json
log_file: eqcheck.log
budget_wall_s: $EQUIV_WALL_S
threads: $EQUIV_THREADS
$hints
EOF

cd "$work"
status=0
"$EQUIV_EXE" --config job.yaml > eqcheck.out 2>&1 || status=$?
tail -n 20 eqcheck.out
echo "exit $status" > result.txt
exit $status
