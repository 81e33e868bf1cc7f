#!/bin/bash
# Fails when a tool that the build or the checks call is missing
status=0
for command in gatesyn laypnr poppy eqcheck signoff verilator openroad sta klayout; do
    if ! command -v "$command" >/dev/null; then
        echo "missing tool: $command"
        status=1
    fi
done
exit $status
