#!/usr/bin/env python3
"""Copy a design description and its sign-off configuration with another clk_core period."""

import argparse
import json
import os
import re
import sys


def log(text):
    print(f"bench_period: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description to copy")
    parser.add_argument("--config", required=True, help="sign-off configuration that names it")
    parser.add_argument("--clock", default="clk_core", help="port of the clock to change")
    parser.add_argument("--period", required=True, type=float, help="new period and target in ns")
    parser.add_argument("--out", required=True, help="folder for the two copies, under the project's root")
    args = parser.parse_args()

    # Set the clock's period and target
    with open(args.design) as handle:
        design = json.load(handle)
    clocks = [clock for clock in design.get("clocks") or [] if clock.get("port") == args.clock]
    if len(clocks) != 1:
        log(f"FAIL: {args.design} has {len(clocks)} clocks on port {args.clock}")
        return 1
    log(f"{args.clock}: {clocks[0]['period_ns']} ns becomes {args.period} ns")
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period
    os.makedirs(args.out, exist_ok=True)
    design_copy = os.path.join(args.out, "design.json")
    with open(design_copy, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")

    # Point the configuration at the copy
    with open(args.config) as handle:
        text = handle.read()
    pattern = re.compile(r'^design\s*=\s*"[^"]*"\s*$', re.MULTILINE)
    if len(pattern.findall(text)) != 1:
        log(f"FAIL: {args.config} has no single design line")
        return 1
    text = pattern.sub(f'design = "{design_copy}"', text)
    config_copy = os.path.join(args.out, os.path.basename(args.config))
    with open(config_copy, "w") as handle:
        handle.write(text)
    log(f"wrote {design_copy} and {config_copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
