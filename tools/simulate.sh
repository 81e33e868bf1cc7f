#!/bin/bash
# Simulation of a file list for the project's check scripts
set -euo pipefail

netlist=0
assertions=1
seed=1
threads=${THREADS:-2}
random_seed=""
random_module=""
timescale=""
while [ $# -gt 0 ]; do
    case "$1" in
        --netlist) netlist=1; shift ;;
        --no-assertions) assertions=0; shift ;;
        --seed) seed=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        --random-start) random_seed=$2; shift 2 ;;
        --random-module) random_module=$2; shift 2 ;;
        --timescale) timescale=$2; shift 2 ;;
        *) break ;;
    esac
done
if [ $# -lt 2 ]; then
    echo "usage: simulate.sh [--netlist] [--no-assertions] [--seed N] [--threads N] [--timescale U/P]" \
        "[--random-start N --random-module M] FILE_LIST TOP [+PLUSARG ...]" >&2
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

# Registers and memories of the named module start from values drawn from the seed, and the bench around it
# stays in four states. Poppy still calls this mode a trial and notes so on every run.
if [ -n "$random_seed" ]; then
    if [ -z "$random_module" ]; then
        echo "simulate.sh: --random-start needs --random-module" >&2
        exit 2
    fi
    options+=(--two-state=random:"$random_seed" --two-state-module "$random_module")
fi

# --threads caps only the run, so the build is capped too.
exec "${POPPY:-poppy}" sim -f "$files" --top "$top" --seed "$seed" --threads "$threads" --build-threads "$threads" \
    "${options[@]}" "$@"
