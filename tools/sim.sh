#!/bin/sh
# tools/sim.sh LOG TOP FILE_LIST [WORDS...]
# Compiles and runs at once in four states. The kit's cell models run
# without their specify blocks, so a netlist starts unknown and has zero delay.
set -eu
log=$1
top=$2
list=$3
shift 3

timeout "${SIM_TIMEOUT:-600}" poppy sim -f "$list" --top "$top" --seed 1 --threads 2 \
  -nospecify --timescale 1ns/1ps "$@" > "$log" 2>&1
