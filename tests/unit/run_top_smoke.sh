#!/usr/bin/env bash
# Build the top-level smoke testbench with Verilator and run it on one case set
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
case_set=${1:-short}
build=${BUILD:-$root/build/integration}
jobs=${JOBS:-8}

if ! command -v verilator > /dev/null; then
  echo "FAIL: verilator not found"
  exit 1
fi

sources=()
while read -r line; do
  [ -n "$line" ] && sources+=("$root/$line")
done < "$root/tests/unit/top_smoke_tb.f"

mkdir -p "$build"
start=$(date +%s)
verilator --binary --timing --assert -O2 -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
  --top-module top_smoke_tb --Mdir "$build/obj" -o top_smoke_tb "${sources[@]}" \
  > "$build/build.log" 2>&1 || { tail -n 30 "$build/build.log"; echo "FAIL: testbench does not build"; exit 1; }
echo "build took $(( $(date +%s) - start )) s"

# The tag of the first codeword is in the case notes
tag=$(awk '!/^#/ { print $2; exit }' "$root/tests/cases/$case_set/info.txt")
words=$(grep -vc '^#' "$root/tests/cases/$case_set/info.txt")

# Memories and flops start random, as on the chip
status=0
for seed in 1 2; do
  log="$build/run_$case_set.$seed.log"
  "$build/obj/top_smoke_tb" +case="$root/tests/cases/$case_set" +words="$words" +tag="${tag#0x}" \
    +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1 || true
  tail -n 20 "$log"
  grep -q '^PASS' "$log" || status=1
done
exit $status
