#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/lane_rtl/bench
mkdir -p "$build"
verilator --binary --timing --assert -Wno-LATCH -j 4 --unroll-count 4 --timescale 1ns/1ps --top-module tb_ide_lane \
  -Mdir "$build" -o tb_ide_lane \
  "$root/rtl/ide_pkg.sv" \
  "$root/rtl/cells/ide_clock_gate.sv" \
  "$root/rtl/models/ICGx1_ASAP7_75t_L.v" \
  "$root"/rtl/lane/*.sv \
  "$root/rtl/mem/ide_sram_128x64.sv" \
  "$root/rtl/models/fakeram7_128x64.v" \
  "$root/tests/lane/tb_ide_lane.sv"
"$build/tb_ide_lane" +verilator+seed+"${SEED:-1}"
