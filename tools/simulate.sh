#!/bin/sh
# Four-state simulation of a file list
# tools/simulate.sh FILE_LIST TOP SEED [PLUSARG...]
# Registers and memories start unknown (no --x-initial, no -initreg). Cell
# models run without their timing blocks.
set -eu
files=$1
top=$2
seed=$3
shift 3
exec ${POPPY:-poppy} sim -f "$files" --top "$top" --seed "$seed" --threads "${SIM_THREADS:-4}" -nospecify "$@"
