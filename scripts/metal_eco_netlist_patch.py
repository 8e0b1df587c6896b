#!/usr/bin/env python3
"""Connection changes of a metal-only ECO applied to the routed netlist."""

import argparse
import json
import re
import sys


def log(text):
    print(f"metal_eco_netlist_patch: {text}", flush=True)


def written(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist of the routed start layout")
    parser.add_argument("--edits", required=True, help="connection changes from metal_eco_assign.py")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.edits) as handle:
        edits = json.load(handle)
    with open(args.netlist) as handle:
        text = handle.read()

    changes = {}
    for item in edits["connections"]:
        changes.setdefault(item["instance"], []).append(item)
    renames = dict(edits["renames"])

    # Rewrite the statement of each instance that a change names
    statements = text.split(";")
    done = set()
    for position, statement in enumerate(statements):
        match = re.match(r"(\s*)(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            continue
        lead, master, name, body = match.groups()
        name = name.strip()
        plain = name[1:] if name.startswith("\\") else name
        if plain not in changes and plain not in renames:
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body))
        pins = {pin: net.strip().lstrip("\\") for pin, net in pins.items()}
        for item in changes.get(plain, []):
            if (pins.get(item["pin"]) or None) != item["from"]:
                log(f"FAIL: {plain}/{item['pin']} is on {pins.get(item['pin'])}, the edits say {item['from']}")
                return 1
            pins[item["pin"]] = item["to"] or ""
        connections = ",\n    ".join(f".{pin}({written(net) if net else ''})" for pin, net in pins.items())
        statements[position] = f"{lead}{master} {written(renames.get(plain, plain))} ({connections})"
        done.add(plain)
    missing = (set(changes) | set(renames)) - done
    if missing:
        log(f"FAIL: {len(missing)} instances of the edits are not in {args.netlist}: {', '.join(sorted(missing)[:5])}")
        return 1

    # Declare the new nets after the ports
    text = ";".join(statements)
    declarations = "".join(f"\n wire {written(net)};" for net in edits["new_nets"])
    first_wire = text.find("\n wire ")
    if first_wire < 0:
        log(f"FAIL: {args.netlist} declares no wire")
        return 1
    text = text[:first_wire] + declarations + text[first_wire:]
    with open(args.out, "w") as handle:
        handle.write(text)
    log(f"{len(edits['connections'])} pin connections changed on {len(done)} instances, "
        f"{len(edits['new_nets'])} nets added, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
