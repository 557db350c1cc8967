#!/usr/bin/env bash
# Simulation of a project testbench

set -euo pipefail

if [[ $# -lt 4 ]]; then
    echo "usage: $0 gate|xprop|zero|random:SEED TOP FILELIST LOG [PLUSARGS...]" >&2
    exit 2
fi
mode=$1
top=$2
files=$(realpath "$3")
log=$(realpath -m "$4")
shift 4

# Gate level runs on the cell models' functions, without their timing.
# The reset run starts from unknown state in four states; the RTL's assertions stay on, since they
# start at the first reset.
# A zero run keeps dds in two states from zero, as the bench's Verilator build starts it, because the
# bench reads unknown AXI4-Lite outputs before the first reset as a failure.
# A random run gives every variable of the design under test a random two-state start value from
# the seed, and seeds the bench with it too.
case $mode in
    gate) options=(-nospecify) ;;
    xprop) options=() ;;
    zero) options=(--two-state=0 --two-state-module dds) ;;
    random:[0-9]*) seed=${mode#random:}; options=(--seed "$seed" "--two-state=random:$seed" --two-state-module dds) ;;
    *) echo "simulate: unknown mode $mode" >&2; exit 2 ;;
esac

# Run in the log's folder, so that nothing lands in the project
cd "$(dirname "$log")"
echo "simulate: $(poppy --version)" > "$log"
poppy sim -f "$files" --top "$top" "${options[@]}" "$@" >> "$log" 2>&1
