#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# model_check.sh : hand-off timing models against the block's timing
# -----------------------------------------------------------------------------
# Usage: scripts/model_check.sh [BUILD_FOLDER [OUTPUT_FOLDER]]
#        (defaults build/flow and BUILD_FOLDER/reports/model_check;
#        MODEL_CHECK_THREADS, MODEL_CHECK_TOLERANCE in ns, and
#        MODEL_CHECK_FUNC_PORTS, MODEL_CHECK_SHIFT_PORTS and
#        MODEL_CHECK_FUNC_SETUP_PORTS for other ports)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$(cd "${1:-build/flow}" && pwd)
output=${2:-$work/reports/model_check}
threads=${MODEL_CHECK_THREADS:-4}
tolerance=${MODEL_CHECK_TOLERANCE:-0.010}
mkdir -p "$output"
rm -f "$output"/block_*.txt "$output"/chip_*.txt
output=$(cd "$output" && pwd)

for tool in openroad sta; do
    command -v $tool > /dev/null || { echo "model_check: FAIL $tool not found"; exit 1; }
done

# Ports of each interface in functional mode, scan, test and reset ports in
# shift mode. PORT:CLOCK times an input against one clock, with the clocks
# asynchronous and its setup exceptions lifted.
func_ports=${MODEL_CHECK_FUNC_PORTS:-'pix_in_data[0] pix_in_data[127] pix_in_cfg pix_in_valid pix_in_ready
            res_out_ready res_out_valid res_out_data[0] bp_out_ready bp_out_valid bp_out_data[63]
            fab_in_data[0] fab_in_valid fab_out_data[255] fab_out_valid'}
shift_ports=${MODEL_CHECK_SHIFT_PORTS:-'scan_in[0] scan_in[8] scan_out[0] scan_out[8] rst_n fab_rst_n
             scan_en:clk scan_en:fab_clk test_mode:clk test_mode:fab_clk'}

# Functional mode bounds the resets by max_delay without clock latency and
# has no hold on them. The models hold a clocked setup instead, which no
# chip can time against that bound, so the arc is compared as a clocked
# setup alone.
func_setup_ports=${MODEL_CHECK_FUNC_SETUP_PORTS:-'rst_n:clk fab_rst_n:fab_clk'}
shift_setup_ports=

# Setup at slow and typical, hold at typical and fast
checks="slow:max typ:max typ:min fast:min"
rc=0
cd "$root"
for mode in func shift; do
    for check in $checks; do
        corner=${check%:*}
        side=${check#*:}
        run=${mode}_${corner}_$side
        ports=${mode}_ports
        ports=${!ports}
        if [ "$side" = max ]; then
            setup_ports=${mode}_setup_ports
            ports="$ports ${!setup_ports}"
        fi
        export CRAKE_WORK=$work MODEL_CHECK_MODE=$mode MODEL_CHECK_CORNER=$corner \
               MODEL_CHECK_SIDE=$side MODEL_CHECK_PORTS="$ports" MODEL_CHECK_TOLERANCE=$tolerance \
               MODEL_CHECK_BLOCK=$output/block_$run.txt
        if ! MODEL_CHECK_OUTPUT=$output/block_$run.txt \
             openroad -no_init -exit -threads "$threads" scripts/model_check_block.tcl \
             > "$output/block_$run.log" 2>&1; then
            tail -5 "$output/block_$run.log"
            echo "model_check: FAIL block session $run"
            rc=1
            continue
        fi
        if ! MODEL_CHECK_OUTPUT=$output/chip_$run.txt \
             sta -no_init -no_splash -exit -threads "$threads" scripts/model_check_chip.tcl \
             > "$output/chip_$run.log" 2>&1; then
            grep -A20 '^Error' "$output/chip_$run.log" | head -20 || tail -5 "$output/chip_$run.log"
            echo "model_check: FAIL chip session $run"
            rc=1
        fi
    done
done

echo "Mode   Corner Port               Check     Block    Model   Model - block (ns)"
for mode in func shift; do
    for check in $checks; do
        cat "$output/chip_${mode}_${check%:*}_${check#*:}.txt" 2> /dev/null || true
    done
done
if [ $rc -ne 0 ]; then
    echo "model_check: FAIL (logs in $output)"
else
    echo "model_check: PASS, every port within $tolerance ns of the block"
fi
exit $rc
