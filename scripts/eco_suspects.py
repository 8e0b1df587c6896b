#!/usr/bin/env python3
"""Cut points that the equivalence check refused, added to the functional patch's list of nets to avoid."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the equivalence check's JSON report")
    parser.add_argument("--avoid", required=True, help="list of start nets to avoid, extended in place")
    args = parser.parse_args()

    with open(args.report) as handle:
        report = json.load(handle)
    diagnosis = report.get("diagnosis") or {}
    suspects = diagnosis.get("suspects") or []
    try:
        with open(args.avoid) as handle:
            known = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
    except FileNotFoundError:
        known = set()
    new = []
    for suspect in suspects:
        net = suspect.get("net")
        if net and net not in known and net not in new:
            new.append(net)
            print(f"eco_suspects: {net} ({suspect.get('type')} {suspect.get('cell')}) should be "
                  f"{suspect.get('should_be')}")
    if not new:
        print(f"eco_suspects: the report names {len(suspects)} suspects and no new one, so another round cannot help",
              file=sys.stderr)
        return 2
    with open(args.avoid, "a") as handle:
        for net in new:
            handle.write(f"{net}\n")
    print(f"eco_suspects: {len(new)} nets added to {args.avoid}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
