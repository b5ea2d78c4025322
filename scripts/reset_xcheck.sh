#!/bin/sh

usage() {
  echo "usage: SIM_RTL_RUN='simulator command' SIM_NETLIST_RUN='simulator command' CELL_MODELS=FILE \\" >&2
  echo "         scripts/reset_xcheck.sh rtl|netlist OUT_DIR FILE..." >&2
  exit 2
}

[ $# -ge 3 ] || usage
mode=$1
out=$2
shift 2
case $mode in
  rtl)     run=$SIM_RTL_RUN; models=tests/models/ICGx1_ASAP7_75t_L.v ;;
  netlist) run=$SIM_NETLIST_RUN; models=$CELL_MODELS ;;
  *)       usage ;;
esac
[ -n "$run" ] && [ -n "$models" ] || usage
mkdir -p "$out"
log=$out/reset_x.log
rm -f "$log"

# SIMULATION
timeout "${SIM_TIMEOUT:-900}" $run reset_x_tb "$models" \
  tests/models/fakeram_256x64.v tests/models/fakeram7_64x28.v "$@" \
  tests/netlist/reset_x_tb.sv > "$log" 2>&1
status=$?
grep -E '^(X on|resets held|read 0x|profile count|track_live|s_axis_tready [01x])' "$log" | head -40
sed -n '/^ *output  *known from/,/^reset X check:/p' "$log" | grep -v -E '^(ERROR|  *Time:)'

# VERDICT
if [ $status -eq 0 ] && grep -qE '^reset X check: [0-9]+ passed, 0 failed$' "$log"; then
  echo "PASS reset X check on the $mode"
  exit 0
fi
[ $status -eq 124 ] && echo "FAIL the reset simulation timed out"
echo "FAIL reset X check on the $mode, see $log"
exit 1
