#!/bin/sh

if [ -z "$SIM" ]; then
  echo "usage: SIM='simulator command' tests/unit/run.sh [NAME ...], from the project's root" >&2
  exit 2
fi

# Every file list NAME.f has a bench NAME_tb

if [ $# -eq 0 ]; then
  set -- $(ls tests/unit/*.f | sed 's#.*/##; s#\.f$##')
fi

passed=0
failed=0
for name in "$@"; do
  if [ ! -f "tests/unit/$name.f" ]; then
    echo "missing: tests/unit/$name.f"
    failed=$((failed + 1))
    continue
  fi
  if $SIM -f "tests/unit/$name.f" --top "${name}_tb" --seed "${SEED:-1}"; then
    echo "unit $name: pass"
    passed=$((passed + 1))
  else
    echo "unit $name: FAIL"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
