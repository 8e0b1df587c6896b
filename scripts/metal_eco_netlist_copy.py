#!/usr/bin/env python3
"""ECO netlist for the equivalence check."""

import argparse
import json
import re
import sys

SPARE = re.compile(r"^spare_c\d+_\w+_\d+$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--edits", required=True, help="connection changes, which name the spares taken")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    with open(args.edits) as handle:
        taken = {name for name, _ in json.load(handle)["taken"]}

    with open(args.netlist) as handle:
        text = handle.read()
    header, body = text.split(";", 1)

    # Scan outputs are driven by the chains, which the RTL leaves tied; they leave the ports
    header = re.sub(r",\s*scan_out\s*\)", ")", header)
    header = re.sub(r"\(\s*scan_out\s*,", "(", header)
    header = re.sub(r",\s*scan_out\s*,", ",", header)
    body = re.sub(r"^\s*output \[7:0\] scan_out;", " wire [7:0] scan_out;", body, flags=re.M)

    # Drop every spare that is still free, and keep those that the ECO took
    # The nets that a dropped spare drove, a tie net or a spare flop's scan output into the next flop of its chain,
    # take the constant that the spare held or a 0, since the checker refuses a compared net without a source.
    statements = body.split(";")
    kept = []
    constants = {}
    removed = 0
    for statement in statements:
        match = re.match(r"\s*(\S+)\s+(\\?\S+)\s*\(", statement)
        if match and SPARE.match(match.group(2).lstrip("\\")) and match.group(2).lstrip("\\") not in taken:
            removed += 1
            for pin, net in re.findall(r"\.(QN|Y|L|H)\(([^()\s]+)\)", statement):
                constants[net] = "1'b1" if pin == "H" else "1'b0"
            continue
        kept.append(statement)
    body = ";".join(kept)
    if constants:
        pattern = re.compile(r"\((" + "|".join(re.escape(net) for net in constants) + r")\)")
        body = pattern.sub(lambda match: f"({constants[match.group(1)]})", body)

    # Drop the kind of flop that synthesis appends to each register's name, as the equivalence check pairs by name
    body = re.sub(r"^(\s*\w+\s+\\\S+?)\$_[A-Z]+_[NP01]+_(?=\s)", r"\1", body, flags=re.M)
    with open(args.out, "w") as handle:
        handle.write(header + ";" + body)
    print(f"metal_eco_netlist_copy: {args.netlist} to {args.out}, {removed} free spare cells left out, "
          f"{len(constants)} of their nets held constant")
    return 0 if removed else 1


if __name__ == "__main__":
    sys.exit(main())
