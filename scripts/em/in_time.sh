#!/bin/sh
# ==========================================================================
# in_time.sh : run a tool within a time limit, saying when it ran out
# ==========================================================================

limit=$1
shift
timeout "$limit" "$@"
code=$?
if [ $code -eq 124 ]; then
    echo "em: $1 timed out after $limit s"
fi
exit $code
