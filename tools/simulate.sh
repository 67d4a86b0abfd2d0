#!/bin/bash
# Simulator hook for the project's own checks

# Run a testbench four-state from X, cell models without their timing
# Arguments: work folder, top module, list of sources, list of cell model files.
set -euo pipefail
work_dir=$1
top=$2
sources=$3
libraries=$4
shift 4

libraries_options=()
while read -r library; do
  [ -n "$library" ] && libraries_options+=(-v "$library")
done < "$libraries"

cd "$work_dir"
exec ${POPPY:-poppy} sim -f "$sources" "${libraries_options[@]}" --top "$top" -nospecify --timescale 1ns/1ps \
  --threads "${THREADS:-4}" "$@"
