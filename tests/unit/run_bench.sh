#!/bin/bash
# Unit testbench runner

name=$1
log=$2
shift 2

# Run the bench, showing its progress
mkdir -p "$(dirname "$log")"
"$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

# Judge the summary line
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
if [ -z "$summary" ]; then
    echo "$name: 0 passed, 1 failed"
    echo "$name: no summary line, exit status $status" >&2
    exit 1
fi
failed=${summary#*, }
failed=${failed%% *}
echo "$name: $summary"
if [ "$status" -ne 0 ] || [ "$failed" -ne 0 ]; then
    exit 1
fi
