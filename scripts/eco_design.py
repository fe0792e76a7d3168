#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_design.py : design file of a patched source copy
# ---------------------------------------------------------------------------
"""Print the copy's design.json with every source path under the copy.

The sign-off command reads paths from the project's root, so the copy's
RTL, bench, cases and model are named by their place in the build folder.
The specification and the flow settings stay the project's own.
"""

import json
import os
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_design.py COPY/design.json COPY")
    source, copy = sys.argv[1], sys.argv[2].rstrip("/")
    design = json.load(open(source))

    def moved(path):
        full = os.path.join(copy, path)
        if not os.path.exists(full):
            sys.exit(f"eco_design: {full} does not exist")
        return full

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    design["model"] = moved(design["model"])
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
