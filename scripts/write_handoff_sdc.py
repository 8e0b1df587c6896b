#!/usr/bin/env python3
"""Hand-off constraints"""

import argparse
import re
import sys
from pathlib import Path

PORT_DELAYS = ("set_input_delay", "set_output_delay")


def say(text):
    print(f"write_handoff_sdc: {text}", flush=True)


def fail(text):
    print(f"write_handoff_sdc: error: {text}", file=sys.stderr, flush=True)
    sys.exit(1)


def statements(text):
    """Split the file into comment lines and whole commands, joining continued lines."""
    result = []
    pending = ""
    for line in text.splitlines():
        if pending:
            pending += " " + line.strip()
        else:
            pending = line
        if pending.endswith("\\"):
            pending = pending[:-1].rstrip()
            continue
        result.append(pending)
        pending = ""
    if pending:
        result.append(pending)
    return result


def read_arrivals(path):
    """{clock: (reference pin, late ps, early ps)} as the view step measured them."""
    arrivals = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("clock\t"):
            continue
        clock, reference, late, early, *_ = line.split("\t")
        arrivals[clock] = (reference, float(late), float(early))
    if not arrivals:
        fail(f"{path} holds no clock arrival")
    return arrivals


def number(value):
    return f"{value:.3f}"


def port_delay(words, edges, arrivals, mode_name):
    """Replace the arrival words by the clock, and add the reference register's arrival to the budget."""
    command = words[0]
    clock = None
    rest = []
    for word in words[1:]:
        match = re.fullmatch(r"\{\*\}\$(\w+)", word)
        if match:
            name = match.group(1)
            if name not in edges:
                fail(f"{command} uses ${name}, which no at_mean_arrival sets")
            clock = edges[name]
            continue
        rest.append(word)
    if clock is None:
        return None
    if clock not in arrivals:
        fail(f"no arrival of {clock} was measured in {mode_name}")

    # The timer takes the reference register's late arrival for -max and its early arrival for -min, on inputs
    # and outputs alike, so each side gets its own number.
    values = [index for index, word in enumerate(rest) if re.fullmatch(r"-?\d+(\.\d+)?", word)]
    if len(values) != 1:
        fail(f"cannot find the budget in: {' '.join(words)}")
    budget = float(rest[values[0]])
    sides = [word for word in rest if word in ("-max", "-min")] or ["-max", "-min"]
    others = [word for index, word in enumerate(rest) if index != values[0] and word not in ("-max", "-min")]
    _, late, early = arrivals[clock]
    lines = []
    for side in sides:
        arrival = late if side == "-max" else early
        value = budget + arrival if command == "set_input_delay" else budget - arrival
        lines.append(" ".join([command, "-clock", clock, side, number(value)] + others))
    return lines


def convert(source, arrivals, drop_driving_cell, clocks_only):
    variables = {}
    edges = {}
    paragraphs = [[]]
    for statement in statements(source.read_text()):
        if statement.strip():
            paragraphs[-1].append(statement)
        elif paragraphs[-1]:
            paragraphs.append([])

    output = []
    for paragraph in paragraphs:
        kept = []
        commands = 0
        for statement in paragraph:
            stripped = statement.strip()
            if stripped.startswith("#"):
                kept.append(stripped)
                continue
            commands += 1

            # Drop the helper, and note which variable holds which clock
            if re.fullmatch(r"source\s+\S*sdc\.tcl", stripped):
                continue
            match = re.fullmatch(r"set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]", stripped)
            if match:
                edges[match.group(1)] = match.group(2)
                continue

            # Write port lists out where they are used
            match = re.fullmatch(r"set\s+(\w+)\s+(\[get_ports\s+.*\])", stripped)
            if match:
                variables[match.group(1)] = match.group(2)
                continue
            for name, value in variables.items():
                stripped = re.sub(rf"\${name}\b", lambda _: value, stripped)

            if drop_driving_cell and stripped.startswith("set_driving_cell"):
                continue
            words = stripped.split(" ")
            if words[0] in PORT_DELAYS and any(word.startswith("{*}$") for word in words):
                if clocks_only:
                    continue
                stripped = "\n".join(port_delay(words, edges, arrivals, source.name))

            if "$" in stripped or re.search(r"\b(source|at_mean_arrival|mean_clock_arrival)\b", stripped):
                fail(f"cannot write this line so that it stands alone: {stripped}")
            kept.append(stripped)

        # Leave out a group whose commands were all dropped, with its comments
        if commands and all(line.startswith("#") for line in kept):
            continue
        if kept:
            output.append("\n".join(kept))

    # Propagate the clocks after their definitions, since the budgets count from the built trees
    last = max((index for index, paragraph in enumerate(output) if "create_clock" in paragraph), default=None)
    if last is None:
        fail(f"{source} defines no clock")
    output.insert(last + 1, "# Built clock trees\nset_propagated_clock [all_clocks]")
    return "\n\n".join(output) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write a mode's constraints with the port budgets as numbers.")
    parser.add_argument("--sdc", required=True, help="the mode's constraints in flow/constraints")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--arrivals", help="the reference registers' clock arrivals of the mode at the corner, as the view step wrote them")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clocks-only", action="store_true", help="leave the port delays out, to measure the arrivals")
    parser.add_argument("--no-driving-cell", action="store_true", help="leave set_driving_cell out, for the timing models")
    args = parser.parse_args()

    source = Path(args.sdc)
    if not source.is_file():
        fail(f"{source} is missing")
    if not args.clocks_only and not args.arrivals:
        fail("--arrivals is needed unless --clocks-only is given")
    arrivals = read_arrivals(args.arrivals) if args.arrivals else {}

    body = convert(source, arrivals, args.no_driving_cell, args.clocks_only)
    lines = body.splitlines()
    title = lines[0] if lines and lines[0].startswith("#") else f"# {source.stem}"
    header = [f"{title}, {args.corner} corner", "",
              f"# Generated by scripts/write_handoff_sdc.py from {source.as_posix()}; edit that file instead."]
    if args.clocks_only:
        header.append("# Clocks, modes, loads and derates only, without port delays.")
    else:
        header.append(f"# The port budgets count from the clock arrival at each clock's reference register at {args.corner}, "
                      "as sign-off")
        header.append("# takes it: the late arrival for -max and the early arrival for -min, written in as numbers.")
        header += [f"#   {clock}: {reference}, {number(late)} ps late, {number(early)} ps early"
                   for clock, (reference, late, early) in sorted(arrivals.items())]
    if args.no_driving_cell:
        header.append("# set_driving_cell left out, for the timing models.")
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(header) + "\n" + "\n".join(lines[1:]) + "\n")
    delays = sum(1 for line in lines if line.startswith(PORT_DELAYS))
    say(f"wrote {out} from {source} ({delays} port delays)")


if __name__ == "__main__":
    main()
