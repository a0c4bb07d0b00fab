#!/usr/bin/env bash
# =============================================================================
# sim_run.sh
# One four-state run of a testbench in Poppy
# =============================================================================
# Usage: sim_run.sh [-n] [-i INCLUDE_DIR]... TESTBENCH LOG FILE...
set -euo pipefail

sim=${SIM:-poppy}
threads=${THREADS:-2}

# A gate-level run (-n) leaves out the cell models' specify blocks, so that
# cells switch in zero time and no timing check turns a register to X
options=()
while getopts "ni:" option; do
    case $option in
        n) options+=(-nospecify) ;;
        i) options+=("+incdir+$OPTARG") ;;
        *) exit 2 ;;
    esac
done
shift $((OPTIND - 1))
testbench=$1
log=$2
shift 2

# Sources and file lists
sources=()
for file in "$@"; do
    if [[ $file == *.f ]]; then sources+=(-f "$file"); else sources+=("$file"); fi
done

# Exit 1 on $error, $fatal or a failed assertion
mkdir -p "$(dirname "$log")"
exec "$sim" sim --top "$testbench" --seed 1 --threads "$threads" --build-threads "$threads" \
    --timescale 1ns/1ps "${options[@]}" "${sources[@]}" > "$log" 2>&1
