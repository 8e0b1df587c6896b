#!/usr/bin/env python3
"""Marks the signals that an ECO patch assigns anew, so that synthesis keeps them as nets.

A patch line that adds a continuous assignment ('+ assign NAME...') names a signal whose function the change sets.
In copies of the sources before and after the patch, that signal's declaration in the same file takes a keep
attribute, so that both syntheses hold it as a net of its own and the plan can find where the change enters. The
names go to a file, one a line; a patch with no such line gives an empty file, and the stage then plans without
kept signals. A named signal whose declaration is not found in both copies stops the step."""

import argparse
import os
import re
import sys

ASSIGN = re.compile(r"^\+\s*assign\s+([A-Za-z_]\w*)")


def log(text):
    print(f"metal_eco_keep: {text}", flush=True)


def fail(text):
    print(f"metal_eco_keep: FAIL: {text}", flush=True)
    sys.exit(1)


def assigned(patch):
    """{file: [names]} of the signals that a patch assigns anew."""
    found = {}
    current = None
    with open(patch) as handle:
        for line in handle:
            if line.startswith("+++ "):
                path = line.split()[1]
                current = path[2:] if path.startswith("b/") else path
                continue
            match = ASSIGN.match(line)
            if match and current:
                names = found.setdefault(current, [])
                if match.group(1) not in names:
                    names.append(match.group(1))
    return found


def mark(path, name):
    """Adds the keep attribute to the declaration of a signal; returns whether one was found."""
    with open(path) as handle:
        lines = handle.readlines()
    declaration = re.compile(rf"^(\s*)((?:logic|wire|reg)\b[^;=()]*\b{re.escape(name)}\s*;)")
    for index, line in enumerate(lines):
        match = declaration.match(line)
        if match:
            if "(* keep *)" not in line:
                lines[index] = f"{match.group(1)}(* keep *) {line[len(match.group(1)):]}"
            with open(path, "w") as handle:
                handle.writelines(lines)
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patches", nargs="+", required=True)
    parser.add_argument("--before", required=True, help="copy of the sources before the patch")
    parser.add_argument("--after", required=True, help="copy of the sources after the patch")
    parser.add_argument("--names", required=True, help="file for the names of the kept signals")
    args = parser.parse_args()

    names = []
    for patch in args.patches:
        for path, signals in sorted(assigned(patch).items()):
            for name in signals:
                for root in (args.before, args.after):
                    target = os.path.join(root, path)
                    if not os.path.exists(target):
                        fail(f"{target}, which {patch} changes, is missing")
                    if not mark(target, name):
                        fail(f"no declaration of {name} in {target}")
                log(f"{name} in {path} is kept, from {patch}")
                if name not in names:
                    names.append(name)
    with open(args.names, "w") as handle:
        handle.write("".join(f"{name}\n" for name in names))
    log(f"{len(names)} kept signals written to {args.names}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
