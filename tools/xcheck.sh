#!/bin/bash
# Four-state run of the slice after reset: exits 1 unless the bench prints XCHECK PASS.
set -eo pipefail
root=${1:-.}
out=${2:-build/xcheck}
mkdir -p "$out"
cd "$root"
{
  echo rtl/ide_pkg.sv
  ls rtl/cells/*.sv rtl/cdc/*.sv rtl/mem/*.sv rtl/lane/*.sv rtl/mac/*.sv rtl/top/*.sv rtl/models/*.v
  echo tests/xcheck/ide_clock_gate_xcheck.sv
  echo tests/xcheck/ide_slice_xcheck_tb.sv
} > "$out/files.f"
status=0
timeout 600 poppy sim -f "$out/files.f" --top ide_slice_xcheck_tb --seed 1 > "$out/run.log" 2>&1 || status=$?
tail -n 5 "$out/run.log"
if [ $status -ne 0 ] || ! grep -q '^XCHECK PASS' "$out/run.log"; then
  echo "four-state check failed (exit $status), see $out/run.log"
  exit 1
fi
