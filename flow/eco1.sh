#!/bin/bash
# -----------------------------------------------------------------------------
# eco1.sh : ECO 1 change, then hold rounds on its new paths
# -----------------------------------------------------------------------------
# Arguments: the OpenROAD command line. eco1_check.tcl exits with 0 when the
# new paths meet hold and with 3 after a repair; its last round only reads.
set -u

"$@" flow/eco1.tcl || { echo "eco1: the change failed"; exit 1; }
for round in 1 2 3; do
    rc=0
    CRAKE_ECO1_ROUND=$round "$@" flow/eco1_check.tcl || rc=$?
    if [ $rc -eq 0 ]; then
        exit 0
    fi
    if [ $rc -ne 3 ]; then
        echo "eco1: check round $round failed with exit code $rc"
        exit 1
    fi
done
echo "eco1: no round left to read the last repair"
exit 1
