#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# kit_antenna.sh : kit antenna deck on the final GDS
# -----------------------------------------------------------------------------
# Usage: scripts/kit_antenna.sh GDS
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
gds=${1:-}
work=${ANTENNA_DIR:-$root/build/antenna_check}
limit=${ANTENNA_TIMEOUT:-90m}
threads=${ANTENNA_THREADS:-4}

fail() {
    echo "kit_antenna: FAIL $*"
    exit 1
}

# -----------------------------------------------------------------------------
# Tools and input
# -----------------------------------------------------------------------------
for tool in klayout timeout; do
    command -v $tool >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${PYTHON_EXE:-}" ] || fail "PYTHON_EXE is not set"
[ -n "$gds" ] || fail "no GDS given"
[ -s "$gds" ] || fail "$gds is missing or empty"
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")

deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
[ -f "$deck" ] || fail "kit antenna deck not found at $deck"
mkdir -p "$work" || fail "cannot create $work"
work=$(cd "$work" && pwd)

# -----------------------------------------------------------------------------
# KLayout run
# -----------------------------------------------------------------------------
# The deck runs as installed, from its own folder.
report=$work/crake_dth_antenna.lyrdb
log=$work/klayout_antenna.log
rm -f "$report"

echo "kit_antenna: $gds, $threads threads, time-out $limit"
start=$SECONDS
timeout $limit klayout -b -r "$deck" \
    -rd input="$gds" -rd topcell=crake_dth -rd report="$report" -rd threads=$threads \
    >"$log" 2>&1
status=$?
echo "kit_antenna: klayout took $((SECONDS - start)) s, log $log"

[ $status -ne 124 ] || fail "klayout timed out after $limit"
[ $status -eq 0 ] || fail "klayout exited with $status"

# KLayout exits with 0 when the report cannot be saved, so its log is read too.
! grep -q '^ERROR' "$log" || fail "klayout reported an error"
[ -s "$report" ] || fail "no report written"

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
"$PYTHON_EXE" "$root/scripts/kit_antenna.py" "$report"
