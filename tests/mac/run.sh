#!/bin/sh
# Builds the MAC unit bench, runs it on several seeds, and checks that a wrong H fails it.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${MAC_BENCH_DIR:-$root/build/mac_rtl/bench}
cd "$root"
mkdir -p "$(dirname "$out")"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --assert -f tests/mac/files.f --top-module ide_mac_tb -Mdir "$out" $MAC_BENCH_FLAGS > "$out.build.log" 2>&1 \
  || { echo "bench build failed, see $out.build.log"; exit 1; }
status=0
for seed in 1 2 3 4 5 6; do
  "$out/Vide_mac_tb" +verilator+seed+$seed +verilator+rand+reset+2 $MAC_BENCH_ARGS > "$out.seed$seed.log" 2>&1 || true
  last=$(grep -E '^BENCH (PASS|FAIL)' "$out.seed$seed.log" | tail -1)
  echo "seed $seed: ${last:-no verdict}"
  [ "$last" = "BENCH PASS" ] || status=1
done

# A failed assertion stops a run before its verdict.
for test in fold_change_gap0 fold_change_gap1 fold_change_random load_full_rate retire_reload; do
  "$out/Vide_mac_tb" +test=$test +verilator+seed+1 +verilator+rand+reset+2 $MAC_BENCH_ARGS > "$out.$test.log" 2>&1 || true
  last=$(grep -E '^BENCH (PASS|FAIL)' "$out.$test.log" | tail -1)
  echo "$test: ${last:-no verdict}"
  [ "$last" = "BENCH PASS" ] || status=1
done

"$out/Vide_mac_tb" +bad_h $MAC_BENCH_ARGS > "$out.bad_h.log" 2>&1 || true
if grep -q '^BENCH FAIL' "$out.bad_h.log"; then
  echo "wrong H: fails as it must"
else
  echo "wrong H: not caught"
  status=1
fi
exit $status
