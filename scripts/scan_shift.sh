#!/bin/sh

if [ $# -ne 2 ] || [ -z "$SIM_NETLIST_RUN" ] || [ -z "$CELL_MODELS" ]; then
  echo "usage: SIM_NETLIST_RUN='simulator command' CELL_MODELS=FILE scripts/scan_shift.sh NETLIST OUT_DIR" >&2
  exit 2
fi
netlist=$1
out=$2
mkdir -p "$out"
rm -f "$out/chains.txt" "$out/trace.log" "$out/shift.log"

# TRACE
python3 scripts/scan_shift.py trace "$netlist" "$out/chains.txt" > "$out/trace.log" 2>&1
traced=$?
grep -v '^FAIL' "$out/trace.log"
grep '^FAIL' "$out/trace.log" | head -5

# SHIFT
# Each chain is checked against its length from the clock bands and its polarity from the
# trace. A chain that did not trace keeps polarity 0, and its shift fails on its own.
plusargs=$(awk '!/^#/ { printf "+length%d=%d +invert%d=%d ", $1, $3, $1, $5 }' "$out/chains.txt" 2>/dev/null)
timeout "${SIM_TIMEOUT:-900}" $SIM_NETLIST_RUN scan_shift_tb "$CELL_MODELS" \
  tests/models/fakeram_256x64.v tests/models/fakeram7_64x28.v "$netlist" \
  tests/netlist/scan_shift_tb.sv $plusargs > "$out/shift.log" 2>&1
shifted=$?
grep -E '^chain [0-9]+:' "$out/shift.log" | head -20
sed -n '/^chain  length/,/^scan shift:/p' "$out/shift.log"

# VERDICT
if [ $traced -eq 0 ] && [ $shifted -eq 0 ] && grep -qx 'scan shift: 8 passed, 0 failed' "$out/shift.log"; then
  echo "PASS scan shift on $netlist"
  exit 0
fi
[ $traced -ne 0 ] && echo "FAIL scan chain trace, see $out/trace.log"
[ $shifted -eq 124 ] && echo "FAIL the shift simulation timed out"
echo "FAIL scan shift on $netlist, see $out/shift.log"
exit 1
