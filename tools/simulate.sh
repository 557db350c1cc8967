#!/usr/bin/env bash
# Simulation of a project testbench

set -euo pipefail

if [[ $# -lt 4 ]]; then
    echo "usage: $0 gate|xprop TOP FILELIST LOG [PLUSARGS...]" >&2
    exit 2
fi
mode=$1
top=$2
files=$(realpath "$3")
log=$(realpath -m "$4")
shift 4

# Gate level runs on the cell models' functions, without their timing
# The reset run drops the RTL's assertions, because their disable terms stay unknown until the reset
# tree has acted, and that run starts from unknown state.
case $mode in
    gate) options=(-nospecify) ;;
    xprop) options=(--no-assert) ;;
    *) echo "simulate: unknown mode $mode" >&2; exit 2 ;;
esac

# Run in the log's folder, so that nothing lands in the project
cd "$(dirname "$log")"
echo "simulate: $(poppy --version)" > "$log"
poppy sim -f "$files" --top "$top" "${options[@]}" "$@" >> "$log" 2>&1
