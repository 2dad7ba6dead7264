#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/core_rtl"
mkdir -p "$build"
cd "$root"
verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH -Wno-lint -Wno-style \
  --top-module ide_core_tb -f tests/core/files.f -Mdir "$build/obj" -o core_tb > "$build/build.log" 2>&1 || {
  echo "build failed, see $build/build.log"
  exit 1
}
status=0
for test in ${TESTS:-basic latency linkrate mixed stall random rekey drop}; do
  timeout 60 "$build/obj/core_tb" +test="$test" "$@" > "$build/$test.log" 2>&1
  last=$(grep -E "^BENCH (PASS|FAIL)|Error" "$build/$test.log" | tail -n 1)
  figures=$(grep FIGURE "$build/$test.log" | tr '\n' ' ')
  echo "$test: $last $figures"
  case "$last" in
    "BENCH PASS") ;;
    *) status=1 ;;
  esac
done
exit $status
