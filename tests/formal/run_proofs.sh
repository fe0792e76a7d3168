#!/bin/sh
# ---------------------------------------------------------------------------
# run_proofs.sh : equivalence proofs of the surviving mutants
# ---------------------------------------------------------------------------
# usage: tests/formal/run_proofs.sh [PROOF...]
# PROOF is one of collector_idle, collector_idle_fault, lane_read,
# lane_read_inner, lane_order. Each runs in build/formal/PROOF and
# the script fails unless every proof gives its expected status within
# PROOF_SECONDS (default 1800) each.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/formal
proofs=${*:-"collector_idle collector_idle_fault lane_read lane_read_inner lane_order"}
failed=0

for proof in $proofs; do
  folder=$out/$proof
  rm -rf "$folder"
  mkdir -p "$folder"
  expect=PASS
  defines=""
  case $proof in
    collector_idle)
      top=collector_idle
      extra="tests/formal/collector_idle.sv" ;;
    collector_idle_fault)
      top=collector_idle
      expect=FAIL
      defines="-DFAULT"
      extra="tests/formal/collector_idle.sv" ;;
    lane_read|lane_read_inner)
      top=lane_read
      python3 "$root/tests/formal/mutate.py" lane_read "$folder/rtl" > /dev/null || exit 1
      [ "$proof" = lane_read_inner ] && defines="-DINNER"
      extra="tests/formal/lane_read.sv $folder/rtl/crake_lane_mutant.sv" ;;
    lane_order)
      top=lane_order
      extra="tests/formal/lane_order.sv" ;;
    *)
      echo "run_proofs: unknown proof $proof"
      exit 1 ;;
  esac

  DEFINES="$defines" "$root/tests/formal/prepare.sh" $top "$folder" $extra || { failed=1; continue; }
  cp "$root/tests/formal/$top.sby" "$folder/"
  # A proof still open at the limit is undecided and counts as failed
  (cd "$folder" && timeout "${PROOF_SECONDS:-1800}" sby -f $top.sby > sby.log 2>&1)
  status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$folder/sby.log" | tail -n 1)
  echo "$proof: ${status:-ERROR} (expected $expect)"
  [ "$status" = "$expect" ] || failed=1
done

exit $failed
