#!/usr/bin/env bash
# ==========================================================================
# check_tools.sh : the four design tools are on the path
# ==========================================================================

status=0
for command in gatesyn laypnr poppy eqcheck; do
    if ! command -v "$command" > /dev/null; then
        echo "missing command: $command"
        status=1
    fi
done
exit $status
