#!/bin/sh
# Each case feeds a unit bench an input that a check in the RTL must reject.

if [ -z "$SIM" ]; then
  echo "usage: SIM='simulator command' tests/unit/bad_inputs.sh, from the project's root" >&2
  exit 2
fi

mkdir -p build/unit
status=0

# POST-PROCESSING: profile_done while the cluster unit is busy
log=build/unit/post_busy_done.log
if $SIM -f tests/unit/post.f --top post_tb --seed 1 +busy_done > "$log" 2>&1; then
  echo "bad input post busy_done: the run passed, so the cluster check did not fire"
  status=1
elif grep -q "rtl/cluster\.sv:" "$log"; then
  echo "bad input post busy_done: caught by the cluster check"
else
  echo "bad input post busy_done: the run failed without a cluster check message (see $log)"
  status=1
fi

exit $status
