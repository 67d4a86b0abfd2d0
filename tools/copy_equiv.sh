#!/usr/bin/env bash
# Equivalence of two copies of a module
set -euo pipefail

top=$1
work=$2
claim=$3
wall=$4
resets=$5
reset_cycles=$6
parameters=$7
shift 7
clocks=("$@")
threads=${COPY_EQUIV_THREADS:-2}

# Work in the real folder
# The checker refuses a path through a link and inputs in its own folder.
work=$(readlink -f "$work")
[ -d "$work/in/golden" ] && [ -d "$work/in/candidate" ] || { echo "copy_equiv: $work/in lacks golden/ or candidate/"; exit 5; }
rm -rf "$work/in/stages" "$work/in/reference.v"* "$work/in/netlist.v" "$work/report.json" "$work/equiv.log"

overrides=()
if [ "$parameters" != "-" ]; then
    read -ra overrides <<< "${parameters//,/ }"
fi

# Write the golden as a reference
options=(--top "$top" --findings "$work/in/reference.findings" -o "$work/in/reference.v")
for parameter in "${overrides[@]}"; do
    options+=(-G "$parameter")
done
echo "copy_equiv: reference of $top from $work/in/golden"
${GATESYN:-gatesyn} ref "${options[@]}" $(ls "$work"/in/golden/*.v | sort) > "$work/reference.log" 2>&1 \
    || { echo "copy_equiv: reference failed, see $work/reference.log"; exit 5; }

# Synthesize the candidate
echo "copy_equiv: netlist of $top from $work/in/candidate"
${GATESYN:-gatesyn} tools/copy_synth.tcl "$top" "$work" "$threads" "${overrides[@]}" > "$work/synth.log" 2>&1 \
    || { echo "copy_equiv: synthesis failed, see $work/synth.log"; exit 5; }

# Hold the candidate to every value of an x in the golden, as the netlist check does
golden_x=free

# Write the job
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
{
    echo "input_paths:"
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"
    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
    echo "verilog_design1_top: $top"
    echo "verilog_design2_top: $top"
    echo -n "liberty_files: ["
    for part in INVBUF_RVT_SS_nldm_220122.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz AO_RVT_SS_nldm_211120.lib.gz \
                OA_RVT_SS_nldm_211120.lib.gz; do
        echo -n "'$lib_dir/asap7sc7p5t_$part', "
    done
    echo "'$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib']"
    # same_state: alike from power-up with no tick unseen, after_reset: alike after the reset
    case $claim in
        same_state)
            echo "mode: settled"
            echo "settle_ticks: 0"
            ;;
        after_reset)
            echo "mode: reset"
            ;;
        *)
            echo "copy_equiv: unknown claim $claim" >&2
            exit 5
            ;;
    esac
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: [$(printf "%s, " "${clocks[@]}" | sed 's/, $//')]"
    if [ "${#clocks[@]}" -gt 1 ]; then
        echo "control_rule: off"
    fi
    if [ "$resets" != "-" ]; then
        reset_map=$(echo "$resets" | sed 's/=/: /g; s/,/, /g')
        echo "reset: {$reset_map}"
        echo "reset_cycles: $reset_cycles"
    fi
    echo "hints: ['in/stages']"
    echo "threads: $threads"
    echo "budget_wall_s: $wall"
    echo "report_json: report.json"
    echo "log_file: equiv.log"
    echo "trace_vcd: difference.vcd"
} > "$work/job.yaml"

# Run the check
# Exit 0 is equivalent, 1 a difference, 2 no answer and higher a refused job.
status=0
(cd "$work" && ${EQCHECK:-eqcheck} --config job.yaml > check.log 2>&1) || status=$?
sed -n 's/.*Verdict: /copy_equiv: /p' "$work/equiv.log" | head -1
exit "$status"
