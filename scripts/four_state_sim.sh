#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# four_state_sim.sh : Icarus check for unknown control outputs
# -----------------------------------------------------------------------------
# Usage: scripts/four_state_sim.sh [rtl | netlist [NETLIST]]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
view=${1:-rtl}
work=${FOUR_STATE_DIR:-$root/build/checks/four_state}/$view
seconds=${FOUR_STATE_SECONDS:-120}

fail() {
    echo "four_state_sim: FAIL $view: $*"
    exit 1
}

# -----------------------------------------------------------------------------
# Tools and sources
# -----------------------------------------------------------------------------
for tool in iverilog vvp python3 timeout; do
    command -v $tool >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
    $srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v
    $srams/RM_IHPSG13_2P_512x16_c2_bm_bist.v
    $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
)
libraries=(-l $cells/sg13g2_stdcell.v -l $cells/sg13g2_udp.v)

case $view in
    rtl)
        design_file=${FOUR_STATE_DESIGN:-design.json}
        sources=$(cd "$root" && python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_file") \
            || fail "cannot read the file list of $design_file"
        mapfile -t design < <(printf '%s\n' "$sources" | sed "s|^|$root/|")
        ;;
    netlist)
        design=("${2:-$root/build/flow/results/ihp-sg13g2/crake_dth/base/1_2_yosys.v}")
        ;;
    *)
        fail "unknown view (rtl or netlist)"
        ;;
esac
bench=$root/tb/crake_dth_xcheck_tb.sv
for file in "${design[@]}" "${models[@]}" $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v "$bench"; do
    [ -r "$file" ] || fail "missing $file"
done

# -----------------------------------------------------------------------------
# Compile
# -----------------------------------------------------------------------------
mkdir -p "$work" || fail "cannot make $work"
rm -f "$work/sim.vvp"
iverilog -g2012 -DFUNCTIONAL -s crake_dth_xcheck_tb -o "$work/sim.vvp" \
    "${design[@]}" "${models[@]}" "$bench" "${libraries[@]}" >"$work/compile.log" 2>&1
status=$?
# Icarus notes each specify path of the cell models and each part-select in
# an always_comb as 'sorry' without failing, so these are counted, not shown.
if [ $status -ne 0 ] || [ ! -s "$work/sim.vvp" ]; then
    grep -v 'sorry: ifnone' "$work/compile.log" | sort -u | head -30
    fail "iverilog exit $status, see $work/compile.log"
fi
grep -v 'sorry:' "$work/compile.log" | sort -u | head -30
notices=$(grep -c 'sorry:' "$work/compile.log")
echo "four_state_sim: compiled with $notices 'sorry' notices from iverilog, see $work/compile.log"

# -----------------------------------------------------------------------------
# Simulate
# -----------------------------------------------------------------------------
(cd "$work" && timeout "$seconds" vvp -n sim.vvp) >"$work/run.log" 2>&1
status=$?
grep '^four_state:' "$work/run.log"
[ $status -eq 124 ] && fail "time-out after $seconds s"
[ $status -eq 0 ] || fail "vvp exit $status, see $work/run.log"
summary=$(grep -E '^four_state: (PASS|FAIL) ' "$work/run.log" | tail -1)
case $summary in
    "four_state: PASS "*) echo "four_state_sim: PASS $view: ${summary#four_state: PASS }" ;;
    "four_state: FAIL "*) fail "${summary#four_state: FAIL }" ;;
    *) fail "no verdict from the bench, see $work/run.log" ;;
esac
