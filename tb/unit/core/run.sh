#!/bin/sh
set -u
cd "$(dirname "$0")/../../.."

JOBS=${JOBS:-2}
OUT=build/core
mkdir -p $OUT

RTL="tb/models/kit_cells.sv rtl/sce_fifo.sv rtl/sce_clock_gate.sv rtl/sce_sram_256x64.sv rtl/sce_sram_256x128.sv
     rtl/sce_kernel_map.sv rtl/sce_array.sv rtl/sce_psum.sv rtl/sce_output.sv rtl/sce_core.sv"

for columns in 4 2; do
  verilator --binary --timing -j "$JOBS" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module sce_core_tb -GCOLUMNS=$columns --Mdir $OUT/obj_c$columns -o sce_core_tb \
    $RTL tb/unit/sce_core_tb.sv > $OUT/build_c$columns.log 2>&1 || { echo "build COLUMNS=$columns failed"; exit 1; }
done

status=0
while read -r columns args; do
  name=$(echo "c$columns $args" | tr -d '+' | tr ' =' '_-')
  timeout 300 $OUT/obj_c$columns/sce_core_tb $args > $OUT/$name.log 2>&1
  result=$(tail -n 20 $OUT/$name.log | grep -E "^BENCH (PASS|FAIL)" | tail -n 1)
  figure=$(grep "^goal figure" $OUT/$name.log | cut -d' ' -f3)
  echo "COLUMNS=$columns $args: ${result:-BENCH FAIL no verdict} (goal figure ${figure:-none})"
  [ "$result" = "BENCH PASS" ] || status=1
done <<EOF
4 +seed=1
4 +seed=2 +stall=40 +gap=30
4 +seed=4 +stall=90
4 +seed=6 +reset=12000 +stall=50
4 +seed=7 +reset=2000
2 +seed=1
2 +seed=5 +stall=40 +gap=30
2 +seed=8 +reset=20000 +stall=30
EOF
exit $status
