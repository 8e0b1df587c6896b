#!/usr/bin/env python3
"""Copy a sign-off configuration with another power window."""

import argparse
import os
import re
import sys
import tomllib


def log(text):
    print(f"power_window: {text}", flush=True)


def bound(text):
    # A bound is a time in ns or the name of a FIGURE that the workload prints
    try:
        return float(text), f"{float(text):g}"
    except ValueError:
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", text):
            raise SystemExit(f"power_window: FAIL: '{text}' is neither a time nor a FIGURE name")
        return text, f'"{text}"'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="sign-off configuration with a [power] window")
    parser.add_argument("--from-ns", required=True, help="window start: a time in ns or a FIGURE name")
    parser.add_argument("--to-ns", required=True, help="window end: a time in ns or a FIGURE name")
    parser.add_argument("--out", required=True, help="folder for the copy, under the project's root")
    args = parser.parse_args()

    with open(args.config) as handle:
        text = handle.read()

    # Find the window's two keys inside the [power] table
    table = re.search(r"^\[power\]\s*$(.*?)(?=^\[|\Z)", text, re.MULTILINE | re.DOTALL)
    if table is None:
        log(f"FAIL: {args.config} has no [power] table")
        return 1
    body = table.group(1)
    values = {}
    for key, given in (("from_ns", args.from_ns), ("to_ns", args.to_ns)):
        pattern = re.compile(rf"^{key}\s*=.*$", re.MULTILINE)
        if len(pattern.findall(body)) != 1:
            log(f"FAIL: the [power] table of {args.config} has no single {key} line")
            return 1
        values[key], literal = bound(given)
        old = pattern.search(body).group(0)
        body = pattern.sub(f"{key} = {literal}", body)
        log(f"{old.strip()} becomes {key} = {literal}")
    text = text[:table.start(1)] + body + text[table.end(1):]

    # Keep the file's name, which sign-off takes as the design's name
    os.makedirs(args.out, exist_ok=True)
    copy = os.path.join(args.out, os.path.basename(args.config))
    with open(copy, "w") as handle:
        handle.write(text)

    # Read the copy back as sign-off will
    with open(copy, "rb") as handle:
        power = tomllib.load(handle).get("power", {})
    if any(power.get(key) != value for key, value in values.items()):
        log(f"FAIL: {copy} reads back window {power.get('from_ns')} to {power.get('to_ns')}")
        return 1
    log(f"wrote {copy}, window {power['from_ns']} to {power['to_ns']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
