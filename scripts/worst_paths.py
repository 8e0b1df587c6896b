# Worst paths by class

import argparse
import json
import pathlib
import sys

CLASSES = [
    ("reg_to_reg", "register to register"),
    ("in_to_reg", "input to register"),
    ("reg_to_out", "register to output"),
    ("in_to_out", "input to output"),
    ("into_macro", "into a register file"),
    ("out_of_macro", "out of a register file"),
]

BUFFER_PREFIXES = ("BUF", "HB")


def ps(seconds):
    return seconds * 1e12


# Read the data path at full precision, times in ps
def read_points(table):
    slack = None
    capture = None
    kept = []
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack":
            slack = float(fields[1])
        elif fields[0] == "capture":
            capture = float(fields[2])
        elif fields[0] == "point":
            point = {"pin": fields[1], "instance": fields[2], "cell": fields[3], "arrival": float(fields[4])}
            if kept and kept[-1]["pin"] == point["pin"]:
                continue
            kept.append(point)
    return slack, capture, kept


# Measure one reported path
def describe(check, slack, capture, data):
    launch_clock = check.get("source_clock_path", [])
    if data[0]["pin"] != check["startpoint"] or data[-1]["pin"] != check["endpoint"]:
        raise SystemExit(f"worst_paths: the report and the points disagree on {check['endpoint']}")

    # Take the launch register's clock-to-output delay into the data path
    start_instance = data[0]["instance"]
    if launch_clock and start_instance and launch_clock[-1].get("instance") == start_instance:
        clock_pin = launch_clock[-1]
        data = [{"pin": clock_pin["pin"], "instance": start_instance, "cell": clock_pin.get("cell", ""),
                 "arrival": ps(clock_pin["arrival"])}] + data

    # Split each step into the delay of a cell or of a wire
    cell_ps = 0.0
    wire_ps = 0.0
    steps = []
    for before, after in zip(data, data[1:]):
        delay = after["arrival"] - before["arrival"]
        if before["instance"] and before["instance"] == after["instance"]:
            cell_ps += delay
            steps.append((delay, "cell", after["pin"], after["cell"]))
        else:
            wire_ps += delay
            steps.append((delay, "wire", after["pin"], "net"))

    # Count the cells between start and end point
    end_instance = data[-1]["instance"]
    cells = []
    for point in data:
        instance = point["instance"]
        if not instance or instance in (start_instance, end_instance):
            continue
        if not cells or cells[-1][0] != instance:
            cells.append((instance, point["cell"]))
    buffers = sum(1 for _, cell in cells if cell.startswith(BUFFER_PREFIXES))

    # Compare the clock arrivals at the two ends
    # A port's end counts from the register that its budget refers to.
    skew = None
    if launch_clock and capture is not None:
        skew = capture - ps(launch_clock[-1]["arrival"])

    total = cell_ps + wire_ps
    return {
        "group": check["path_group"],
        "start": check["startpoint"],
        "end": check["endpoint"],
        "slack_ps": slack,
        "logic": len(cells) - buffers,
        "buffers": buffers,
        "data_ps": total,
        "cell_share": cell_ps / total if total > 0 else 0.0,
        "wire_share": wire_ps / total if total > 0 else 0.0,
        "skew_ps": skew,
        "crpr_ps": ps(check.get("crpr", 0.0)),
        "cells": cells,
        "steps": sorted(steps, reverse=True)[:4],
    }


def worst(report, table):
    checks = json.loads(report.read_text())["checks"]
    slack, capture, data = read_points(table)
    if not checks:
        if data:
            raise SystemExit(f"worst_paths: {table} holds a path that {report} lacks")
        return None
    return describe(min(checks, key=lambda check: check["slack"]), slack, capture, data)


def row_text(label, path):
    if path is None:
        return [label, "no such path", "", "", "", "", "", ""]
    skew = "" if path["skew_ps"] is None else f"{path['skew_ps']:+.1f}"
    return [
        label,
        path["start"],
        path["end"],
        f"{path['logic']} + {path['buffers']} buf",
        f"{100 * path['cell_share']:.1f}% / {100 * path['wire_share']:.1f}%",
        f"{path['data_ps']:.1f}",
        skew,
        f"{path['slack_ps']:+.1f}",
    ]


def list_table(title, rows):
    header = ["Class", "Start point", "End point", "Cells", "Cell / wire delay", "Data path (ps)",
              "Skew (ps)", "Slack (ps)"]
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            literal = "[" in cell or "$" in cell or ("/" in cell and " " not in cell)
            lines.append(f"     - ``{cell}``" if literal else f"     - {cell}".rstrip())
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Worst path of each class, from the timer's reports")
    parser.add_argument("--dir", required=True, help="folder of the timer's JSON reports")
    parser.add_argument("--setup-corner", default="SS")
    parser.add_argument("--hold-corner", default="FF")
    parser.add_argument("--out", help="reStructuredText tables to write")
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.dir)

    tables = []
    missing = 0
    for check, corner in (("setup", arguments.setup_corner), ("hold", arguments.hold_corner)):
        rows = []
        print(f"worst_paths: {check} at {corner}")
        for name, label in CLASSES:
            report = folder / f"{corner}_{check}_{name}.json"
            table = folder / f"{corner}_{check}_{name}.tsv"
            if not report.exists() or not table.exists():
                print(f"worst_paths: missing {report} or {table}")
                missing += 1
                continue
            path = worst(report, table)
            rows.append(row_text(label, path))
            if path is None:
                print(f"  {label:24} no constrained path")
                continue
            skew = "n/a" if path["skew_ps"] is None else f"{path['skew_ps']:+.1f} ps"
            print(f"  {label:24} slack {path['slack_ps']:+8.1f} ps  {path['start']} -> {path['end']}")
            print(f"  {'':24} {path['logic']} logic cells and {path['buffers']} buffers, data path "
                  f"{path['data_ps']:.1f} ps, cells {100 * path['cell_share']:.1f}%, wires "
                  f"{100 * path['wire_share']:.1f}%, skew {skew}, crpr {path['crpr_ps']:.1f} ps, group {path['group']}")
            print(f"  {'':24} cells: {' '.join(cell for _, cell in path['cells'])}")
            for delay, kind, pin, what in path["steps"]:
                print(f"  {'':24} largest step {delay:6.1f} ps {kind} to {pin} ({what})")
        tables.append(list_table(f"Worst func {check} path of each class at {corner}", rows))

    if arguments.out:
        pathlib.Path(arguments.out).write_text("\n\n".join(tables) + "\n")
        print(f"worst_paths: tables in {arguments.out}")
    if missing:
        print(f"worst_paths: FAIL, {missing} reports missing")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
