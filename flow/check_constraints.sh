#!/usr/bin/env bash
# Fails when a mode's constraints name an object that isn't there or leave an endpoint unconstrained
set -euo pipefail
db=$1
logs=$2
mkdir -p "$logs"
status=0
for mode in wide narrow shift; do
    log=$logs/constraints_$mode.log
    NBIC_DB=$db NBIC_MODE=$mode openroad -no_splash -exit -threads 1 flow/check_constraints.tcl > "$log" 2>&1 || true
    if ! grep -q "NBIC-CHECK end $mode" "$log"; then
        echo "constraints of $mode: the session stopped, see $log"
        status=1
        continue
    fi
    findings=$(sed -n "/NBIC-CHECK begin $mode/,/NBIC-CHECK end $mode/p" "$log" | grep -E "Warning|WARNING|ERROR|Error" || true)
    if [ -n "$findings" ]; then
        echo "constraints of $mode:"
        echo "$findings"
        status=1
    else
        echo "constraints of $mode: every object found, every endpoint constrained"
    fi
done
exit $status
