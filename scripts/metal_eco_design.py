#!/usr/bin/env python3
"""Design description of a changed copy of the sources."""

import argparse
import json
import os
import sys


def log(text):
    print(f"metal_eco_design: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description of the released sources")
    parser.add_argument("--prefix", required=True, help="folder of the changed copy, from the project's root")
    parser.add_argument("--extra-bench", nargs="*", default=[], help="bench files that the change adds, in the copy")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # Point the RTL and the bench at the copy
    def moved(names):
        paths = []
        for name in names:
            path = os.path.join(args.prefix, name)
            if not os.path.isfile(path):
                log(f"FAIL: {path} is missing from the copy")
                sys.exit(1)
            paths.append(path)
        return paths

    design["files"] = moved(design["files"])
    design["bench"]["files"] = moved(design["bench"]["files"] + args.extra_bench)

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    log(f"{len(design['files'])} RTL and {len(design['bench']['files'])} bench files under {args.prefix}, in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
