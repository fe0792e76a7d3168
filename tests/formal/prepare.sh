#!/bin/sh
# ---------------------------------------------------------------------------
# prepare.sh : read, flatten and ungate one proof top for SBY
# ---------------------------------------------------------------------------
# usage: prepare.sh TOP FOLDER [EXTRA_FILE...], DEFINES="-DNAME ..." and
# CELLS=FILE.il (cells that the top declares as black boxes) optional
set -e
top=$1
folder=$2
shift 2
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$folder"
export TMPDIR=/tmp

files=$(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))")

# The RTL's own assertions are dropped, so that each proof checks only its
# own properties.
cd "$root"
yosys -q -l "$folder/prepare.log" -p "
read_slang --top $top --single-unit ${DEFINES:-} --ignore-timing -Irtl $files $* tests/formal/proof_models.sv
${CELLS:+read_rtlil $CELLS}
hierarchy -top $top
proc
flatten
chformal -remove a:src=*rtl/crake_*
setundef -undriven -anyseq
opt_clean
write_json $folder/flat.json
"
python3 tests/formal/ungate.py "$folder/flat.json" "$folder/ungated.json"
