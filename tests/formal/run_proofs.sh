#!/bin/sh
# ---------------------------------------------------------------------------
# run_proofs.sh : equivalence proofs of the surviving mutants
# ---------------------------------------------------------------------------
# usage: tests/formal/run_proofs.sh [PROOF...]
# PROOF is one of collector_idle, collector_idle_fault, lane_read,
# lane_read_inner, lane_order, lane_taint, lane_taint_inner,
# lane_taint_fault, lane_taint_inner_fault, lane_taint_any_order,
# lane_taint_any_mode, first_order, first_order_fault.
# Each runs in build/formal/PROOF and the script fails unless every proof
# gives its expected status within PROOF_SECONDS (default 1800) each. With
# no PROOF it runs the set that decides the two mutants.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/formal
proofs=${*:-"collector_idle collector_idle_fault lane_taint lane_taint_inner lane_taint_fault lane_taint_inner_fault lane_taint_any_order first_order first_order_fault"}
failed=0

for proof in $proofs; do
  folder=$out/$proof
  rm -rf "$folder"
  mkdir -p "$folder"
  expect=PASS
  defines=""
  cells=""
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
    lane_taint|lane_taint_inner|lane_taint_fault|lane_taint_inner_fault|lane_taint_any_order|lane_taint_any_mode)
      top=lane_taint
      cells="tests/formal/taint_cells.il"
      case $proof in
        lane_taint_inner) defines="-DINNER" ;;
        lane_taint_fault) defines="-DFAULT"; expect=FAIL ;;
        lane_taint_inner_fault) defines="-DINNER -DFAULT"; expect=FAIL ;;
        lane_taint_any_order) defines="-DANY_ORDER"; expect=FAIL ;;
        lane_taint_any_mode) defines="-DANY_MODE"; expect=FAIL ;;
      esac
      extra="tests/formal/lane_taint.sv" ;;
    first_order|first_order_fault)
      top=first_order
      [ "$proof" = first_order_fault ] && { defines="-DFAULT"; expect=FAIL; }
      extra="tests/formal/first_order.sv" ;;
    *)
      echo "run_proofs: unknown proof $proof"
      exit 1 ;;
  esac

  DEFINES="$defines" CELLS="$cells" "$root/tests/formal/prepare.sh" $top "$folder" $extra || { failed=1; continue; }

  # Taint logic. A flip-flop that dft_tag cannot handle would get a constant
  # zero taint, so any such warning stops the proof.
  if [ -n "$cells" ]; then
    (cd "$folder" && TMPDIR=/tmp yosys -q -l tag.log -p "
read_json ungated.json
hierarchy -top $top
async2sync
dffunmap
setundef -zero -init
dft_tag
opt_clean
write_rtlil tagged.il
" > /dev/null 2>&1)
    if [ ! -s "$folder/tagged.il" ] || grep -q "Unhandled FF-cell" "$folder/tag.log"; then
      echo "$proof: ERROR in the taint logic (expected $expect)"
      failed=1
      continue
    fi
  fi
  cp "$root/tests/formal/$top.sby" "$folder/"
  # A proof still open at the limit is undecided and counts as failed
  (cd "$folder" && timeout "${PROOF_SECONDS:-1800}" sby -f $top.sby > sby.log 2>&1)
  status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$folder/sby.log" | tail -n 1)
  echo "$proof: ${status:-ERROR} (expected $expect)"
  [ "$status" = "$expect" ] || failed=1
done

exit $failed
