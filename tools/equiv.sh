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
cp -r "$synth_dir/stages" "$work/in/stages"

# Let an unknown of the RTL match either value
# Where the reference holds x, such as a read past the end of an array, the netlist may hold
# anything.
golden_x=free
if grep -q '^x\b' "$work/in/reference.findings"; then
    golden_x=dont_care
    echo "equiv: the reference holds x, see $work/in/reference.findings"
fi

# Write the job
{
    echo "input_paths:"
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"
    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
    echo "verilog_design1_top: $level"
    echo "verilog_design2_top: $level"
    echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: [$(printf "%s, " "${clocks[@]}" | sed 's/, $//')]"
    if [ "${#clocks[@]}" -gt 1 ]; then
        echo "control_rule: off"
    fi
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/stages']"
    echo "budget_wall_s: $wall"
    echo "report_json: report.json"
    echo "log_file: equiv.log"
} > "$work/job.yaml"

# Prove the netlist
echo "equiv: $netlist against the RTL of $level, in $work"
status=0
(cd "$work" && ${EQCHECK:-eqcheck} --config job.yaml) || status=$?
if [ "$status" -ne 0 ]; then
    echo "equiv: $level FAILED (exit $status)"
    exit 1
fi
echo "equiv: $level passed"
