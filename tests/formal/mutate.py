#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# mutate.py : mutated copy of the RTL for an equivalence proof
# ---------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

# Each mutant names the file, the exact text that it changes, the
# replacement, and the modules that are renamed so that the copy can be read
# beside the original in one compilation unit.
MUTANTS = {
    # u_coll.idle: '~fetched.valid' stuck at 1
    "collector_idle": {
        "file": "rtl/crake_collector.sv",
        "old": "assign idle = (written == '0) & ~fetch.valid & ~fetched.valid & ~gathering",
        "new": "assign idle = (written == '0) & ~fetch.valid & 1'b1 & ~gathering",
        "rename": ["crake_dth", "crake_collector"],
    },
    # u_lane_0.tgt_read: valid_in stuck at 1 in 'advance & valid_in'. Only
    # the first lane has FIRST set, so the other lanes keep the original.
    "lane_read": {
        "file": "rtl/crake_lane.sv",
        "old": "assign tgt_read = advance & valid_in;",
        "new": "assign tgt_read = advance & (FIRST | valid_in);",
        "rename": ["crake_dth", "crake_lane"],
    },
}

SUFFIX = "_mutant"


def main():
    parser = argparse.ArgumentParser(description="Write a mutated copy of the RTL")
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("out", help="folder for the copy, outside the repository")
    arguments = parser.parse_args()

    out = os.path.abspath(arguments.out)
    if out == ROOT or out.startswith(ROOT + os.sep) and not out.startswith(os.path.join(ROOT, "build") + os.sep):
        print("mutate: the copy must be made outside the repository's sources", file=sys.stderr)
        return 1

    mutant = MUTANTS[arguments.mutant]
    if os.path.exists(out):
        shutil.rmtree(out)
    os.makedirs(out)

    # Mutation
    source = open(os.path.join(ROOT, mutant["file"])).read()
    count = source.count(mutant["old"])
    if count != 1:
        print(f"mutate: {mutant['file']} holds the mutated text {count} times, expected once", file=sys.stderr)
        return 1
    text = source.replace(mutant["old"], mutant["new"])

    # Renamed modules
    names = mutant["rename"]
    pattern = re.compile(r"\b(" + "|".join(names) + r")\b(?=\s*(#|\(|\n|import|\s+u_))")
    written = []
    for name in names:
        path = os.path.join(ROOT, "rtl", name + ".sv")
        body = text if path == os.path.join(ROOT, mutant["file"]) else open(path).read()
        body = pattern.sub(lambda match: match.group(1) + SUFFIX, body)
        if f"module {name}{SUFFIX}" not in body:
            print(f"mutate: module {name} was not renamed", file=sys.stderr)
            return 1
        target = os.path.join(out, name + SUFFIX + ".sv")
        with open(target, "w") as handle:
            handle.write(body)
        written.append(target)

    # The proof reads the mutated file, so the text must have changed there
    mutated = os.path.join(out, os.path.basename(mutant["file"]).replace(".sv", SUFFIX + ".sv"))
    if mutant["new"] not in open(mutated).read():
        print("mutate: the mutated text is missing from the copy", file=sys.stderr)
        return 1
    for path in written:
        print(path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
