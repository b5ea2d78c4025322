#!/bin/sh

if [ -z "$LINT" ] || [ $# -eq 0 ]; then
  echo "usage: LINT='lint command, followed by the top module' tests/unit/lint.sh NAME ..., from the project's root" >&2
  exit 2
fi

# Lints the RTL files of tests/unit/NAME.f with the module NAME as the top

passed=0
failed=0
for name in "$@"; do
  files=$(grep '^rtl/' "tests/unit/$name.f" 2>/dev/null)
  if [ -z "$files" ]; then
    echo "lint $name: FAIL (no RTL in tests/unit/$name.f)"
    failed=$((failed + 1))
  elif output=$($LINT "$name" $files 2>&1) && ! echo "$output" | grep -qi "warning\|error"; then
    echo "lint $name: pass"
    passed=$((passed + 1))
  else
    echo "$output"
    echo "lint $name: FAIL"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
