#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/front
mkdir -p "$out"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module sce_front_tb --Mdir "$out/obj" -o front_tb \
  "$root/tb/unit/sce_front_tb.sv" \
  "$root/rtl/sce_front.sv" \
  "$root/rtl/sce_input.sv" \
  "$root/rtl/sce_loader.sv" \
  "$root/rtl/sce_buffers.sv" \
  "$root/rtl/sce_halo_store.sv" \
  "$root/rtl/sce_clock_gate.sv" \
  "$root/rtl/sce_sram_256x64.sv" \
  "$root/rtl/sce_sram_256x128.sv" \
  "$root/tb/models/kit_cells.sv" > "$out/build.log"

status=0
for args in "+seed=1" "+seed=2 +stalls" "+seed=3 +stalls" "+seed=4"; do
  # shellcheck disable=SC2086
  "$out/obj/front_tb" $args > "$out/run_$(echo $args | tr ' +=' '_').log"
  result=$(grep "FRONT TB" "$out/run_$(echo $args | tr ' +=' '_').log" | tail -1)
  echo "$args: $result"
  case "$result" in
    *PASS*) ;;
    *) status=1 ;;
  esac
done
exit $status
