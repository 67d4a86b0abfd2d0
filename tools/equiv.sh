#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
set -euo pipefail

level=$1
netlist=$2
synth_dir=$3
work=$4
wall=$5
shift 5
clocks=("$@")

# Read what synthesis read
field() {
    sed -n "s/^$1 *//p" "$synth_dir/inputs.txt"
}
read -ra blackboxes <<< "$(field blackboxes)"
read -ra parameters <<< "$(field parameters)"
read -ra libraries <<< "$(field libraries)"
read -ra sources <<< "$(field sources)"

# Find sources that synthesis read inside another folder, such as an ECO's patched copy
if [ -n "${SOURCE_ROOT:-}" ]; then
    for index in "${!sources[@]}"; do
        case "${sources[$index]}" in
            /*) ;;
            *) sources[$index]="$SOURCE_ROOT/${sources[$index]}" ;;
        esac
    done
fi
[ "$(field top)" = "$level" ] || { echo "equiv: $synth_dir was not synthesized for $level"; exit 1; }

# Work in the real folder
# The checker refuses a path through a link and inputs in its own folder.
mkdir -p "$work"
work=$(readlink -f "$work")
rm -rf "$work/in" "$work/report.json" "$work/equiv.log"
mkdir -p "$work/in"

# Write the reference without scan outputs
# Stitched chains drive scan_out, which the RTL ties low, so it is compared in no netlist.
options=(--top "$level" --remove-port scan_out --findings "$work/in/reference.findings" -o "$work/in/reference.v")
for box in "${blackboxes[@]}"; do
    options+=(--blackbox "$box")
done
for parameter in "${parameters[@]}"; do
    options+=(-G "$parameter")
done
for library in "${libraries[@]}"; do
    options+=(--lib "$library")
done
echo "equiv: reference of $level"
${GATESYN:-gatesyn} ref "${options[@]}" "${sources[@]}"

# Copy the netlist and the synthesis stages
python3 tools/unscan.py "$netlist" "$work/in/netlist.v" "$level" scan_out

# Take the unused spare flops out, which have no partner in the RTL and feed only scan inputs
if [ -n "${TIE_SPARE_FLOPS:-}" ]; then
    python3 tools/tie_spare_flops.py "$work/in/netlist.v" "$work/in/netlist.v"
fi

# Pair a spare flop that became a register with that register's name
if [ -n "${REGISTER_NAMES:-}" ]; then
    python3 tools/rename_registers.py "$work/in/netlist.v" "$REGISTER_NAMES" "$synth_dir/synth.v"
fi
cp -r "$synth_dir/stages" "$work/in/stages"

# Compare with the synthesized netlist in place of the RTL where one is given
# The ECO's netlist is proved against the synthesis of its patched RTL, which make equiv-eco proves
# against that RTL in a run of its own.
golden=reference.v
hints="'in/stages'"
if [ -n "${GOLDEN_NETLIST:-}" ]; then
    python3 tools/unscan.py "$GOLDEN_NETLIST" "$work/in/golden.v" "$level" scan_out
    golden=golden.v
    hints=""
fi

# Hold the netlist to every value of an x in the reference
# The reference writer turns the hold of a register with two or more branches into an enable and
# leaves x in the data multiplexer where no branch is taken, which the enable never passes. Under
# dont_care any such x would let the netlist hold anything, so the job stays at free, and an x
# that does reach a register or an output fails the proof.
places=$(grep -c "'b[01]*x" "$work/in/reference.v" || true)
if [ "$places" -gt 0 ]; then
    echo "equiv: the reference holds x in $places places, and the netlist must agree at every value of them"
fi

# Write the job
{
    echo "input_paths:"
    echo "  - ['in/$golden', 'in/reference.v.boxes']"
    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
    echo "verilog_design1_top: $level"
    echo "verilog_design2_top: $level"
    echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: [$(printf "%s, " "${clocks[@]}" | sed 's/, $//')]"
    if [ "${#clocks[@]}" -gt 1 ]; then
        echo "control_rule: off"
    fi
    echo "constants: {scan_en: 0}"
    echo "hints: [$hints]"
    echo "budget_wall_s: $wall"
    echo "threads: ${EQUIV_THREADS:-${THREADS:-4}}"
    echo "report_json: report.json"
    echo "log_file: equiv.log"
} > "$work/job.yaml"

# Prove the netlist
echo "equiv: $netlist against ${GOLDEN_NETLIST:-the RTL of $level}, in $work"
status=0
(cd "$work" && ${EQCHECK:-eqcheck} --config job.yaml) || status=$?
if [ "$status" -ne 0 ]; then
    echo "equiv: $level FAILED (exit $status)"
    exit 1
fi
echo "equiv: $level passed"
