#!/usr/bin/env python3
"""Design description of a patched copy of the sources."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description of the frozen sources")
    parser.add_argument("--prefix", required=True, help="folder of the patched copy, from the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # Point the RTL and the bench at the copy
    for key, files in (("files", design["files"]), ("bench", design["bench"]["files"])):
        moved = []
        for name in files:
            path = os.path.join(args.prefix, name)
            if not os.path.isfile(path):
                print(f"eco_design: {path} is missing from the copy", file=sys.stderr)
                return 1
            moved.append(path)
        if key == "files":
            design["files"] = moved
        else:
            design["bench"]["files"] = moved

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_design: {len(design['files'])} RTL and {len(design['bench']['files'])} bench files under {args.prefix}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
