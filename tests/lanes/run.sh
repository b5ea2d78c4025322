#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
out=${1:-build/tb/lanes}
mkdir -p "$out"

files=$(python3 -c '
import glob, json
design = json.load(open("designs/doppler.json"))
files = design["files"] + [f for f in sorted(glob.glob("tests/models/*.v")) if f not in design["files"]]
print(" ".join(files))')

status=0
for lanes in 3 4 5 6; do
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module lanes_tb -GLANES=$lanes -Mdir "$out/obj-$lanes" -o lanes_tb \
    tests/lanes/lanes_tb.sv $files > "$out/build-$lanes.log" 2>&1 || { echo "LANES $lanes FAIL: build, see $out/build-$lanes.log"; status=1; continue; }
  "$out/obj-$lanes/lanes_tb" > "$out/run-$lanes.log" 2>&1 || true
  grep -E "^(ERROR|LANES)" "$out/run-$lanes.log" || echo "LANES $lanes FAIL: no verdict, see $out/run-$lanes.log"
  grep -q "^LANES $lanes PASS" "$out/run-$lanes.log" || status=1
done
exit $status
