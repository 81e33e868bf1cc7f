#!/bin/bash
# Four-state simulation of a file list for the project's check scripts
set -euo pipefail

netlist=0
assertions=1
seed=1
timescale=""
threads=${THREADS:-2}
while [ $# -gt 0 ]; do
    case "$1" in
        --netlist) netlist=1; shift ;;
        --no-assertions) assertions=0; shift ;;
        --seed) seed=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        --timescale) timescale=$2; shift 2 ;;
        *) break ;;
    esac
done
if [ $# -lt 2 ]; then
    echo "usage: simulate.sh [--netlist] [--no-assertions] [--seed N] [--threads N] [--timescale UNIT/PRECISION]" \
        "FILE_LIST TOP [+PLUSARG ...]" >&2
    exit 2
fi
files=$1
top=$2
shift 2

# Gate netlists run with the kit's cell models, whose specify blocks carry only zero delays and checks.
options=()
if [ "$netlist" = 1 ]; then
    options+=(-nospecify)
fi
if [ "$assertions" = 0 ]; then
    options+=(--no-assert)
fi
if [ -n "$timescale" ]; then
    options+=(--timescale "$timescale")
fi

exec "${POPPY:-poppy}" sim -f "$files" --top "$top" --seed "$seed" --threads "$threads" "${options[@]}" "$@"
