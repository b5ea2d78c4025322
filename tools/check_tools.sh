#!/bin/sh
# Fails when a command that the build, the tests or sign-off call is missing.
status=0
for command in gatesyn laypnr poppy eqcheck signoff openroad sta verilator yosys klayout python3 make; do
    if command -v "$command" > /dev/null 2>&1; then
        echo "found $command: $(command -v "$command")"
    else
        echo "missing $command"
        status=1
    fi
done
for variable in FLOW_HOME PDK_ROOT; do
    eval value=\${$variable:-}
    if [ -n "$value" ] && [ -d "$value" ]; then
        echo "found $variable: $value"
    else
        echo "missing $variable"
        status=1
    fi
done
exit $status
