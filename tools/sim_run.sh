#!/bin/sh
# Compile and run a testbench in four states: sim_run.sh FILELIST TOP [PLUSARGS...]
set -eu
list=$1
top=$2
shift 2
exec poppy sim -f "$list" --top "$top" --seed 1 "$@"
