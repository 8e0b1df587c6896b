# Failing endpoints by unit

import argparse
import csv
import pathlib
import re
import sys
from collections import defaultdict

CHECKS = (("setup", "max"), ("hold", "min"))

BUFFER_PREFIXES = ("BUF", "HB")
HOLD_PREFIX = "hold"
MACRO_PREFIX = "fakeregfile"

WEST_PORTS = ("ing_valid", "ing_desc0", "ing_desc1", "ing_ready", "ing_cr_count")
EAST_PORTS = ("egr_",)

CLASS_ORDER = ["register to register", "input to register", "register to output", "input to output",
               "into a register file", "out of a register file"]

NUMBER = r"-?\d+\.\d+"
POINT = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+[\^v]\s+(\S+)\s+\((\S+)\)$")
CAPTURE_POINT = re.compile(rf"^\s+({NUMBER})\s+[\^v]\s+(\S+)\s+\((\S+)\)$")
STEP = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+([\^v]\s+)?(.+?)$")
TOTAL = re.compile(rf"^\s+({NUMBER})\s+(data arrival time|data required time)$")
SLACK = re.compile(rf"^\s+({NUMBER})\s+slack \((VIOLATED|MET)\)$")
CLOCK_EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
CLOCKED_BY = re.compile(r"clocked by (\S+)\)")
RULE = re.compile(r"^-+$")

LAUNCH_STEPS = ("clock network delay (propagated)", "clock network delay (ideal)", "input external delay")
CAPTURE_STEPS = ("clock network delay (propagated)", "clock network delay (ideal)", "clock uncertainty",
                 "clock reconvergence pessimism", "library setup time", "library hold time", "output external delay",
                 "max_delay", "min_delay", "clock gating setup time", "clock gating hold time",
                 "library recovery time", "library removal time")


class ReportError(Exception):
    pass


# Read one timer report of worst paths, one path an endpoint
class PathReader:
    def __init__(self, path, side):
        self.path = path
        self.side = side
        self.lines = path.read_text().splitlines()
        self.index = 0

    def fail(self, message):
        line = self.lines[self.index] if self.index < len(self.lines) else "<end of file>"
        raise ReportError(f"{self.path}:{self.index + 1}: {message}: {line.strip()!r}")

    def peek(self):
        return self.lines[self.index] if self.index < len(self.lines) else None

    def take(self):
        line = self.peek()
        if line is None:
            self.fail("report ends inside a path")
        self.index += 1
        return line

    def skip_blank(self):
        while self.peek() is not None and not self.peek().strip():
            self.index += 1

    def header(self, key):
        line = self.take()
        if not line.startswith(f"{key}: "):
            self.index -= 1
            self.fail(f"expected {key}")
        text = line[len(key) + 2:].strip()
        name = text.split(" (")[0]
        note = text[len(name):].strip()
        if not note:
            following = self.peek()
            if following is not None and following.strip().startswith("("):
                note = self.take().strip()
        return name, note

    def paths(self):
        self.skip_blank()
        if self.peek() is None:
            self.fail("report is empty")
        if self.peek().strip() == "No paths found.":
            self.index += 1
            self.skip_blank()
            if self.peek() is not None:
                self.fail("text after 'No paths found.'")
            return []
        found = []
        while True:
            self.skip_blank()
            if self.peek() is None:
                return found
            found.append(self.one_path())

    # Read the launch side up to the data arrival, then the capture side up to the slack
    def one_path(self):
        start, start_note = self.header("Startpoint")
        end, end_note = self.header("Endpoint")
        group = self.header("Path Group")[0]
        path_type = self.header("Path Type")[0]
        if path_type != self.side:
            self.index -= 1
            self.fail(f"expected path type {self.side}")
        self.skip_blank()
        if self.take().split() != ["Delay", "Time", "Description"]:
            self.index -= 1
            self.fail("expected the column header")
        if not RULE.match(self.take().strip()):
            self.index -= 1
            self.fail("expected a rule")

        launch_clock = ""
        points = []
        arrival = None
        while arrival is None:
            line = self.take()
            point = POINT.match(line)
            total = TOTAL.match(line)
            step = STEP.match(line)
            if point:
                points.append({"time": float(point.group(2)), "pin": point.group(3), "cell": point.group(4)})
            elif total and total.group(2) == "data arrival time":
                arrival = float(total.group(1))
            elif step and CLOCK_EDGE.match(step.group(4)) and not points:
                launch_clock = CLOCK_EDGE.match(step.group(4)).group(1)
            elif step and step.group(4) in LAUNCH_STEPS and not points:
                pass
            else:
                self.index -= 1
                self.fail("unknown line on the launch side")
        if not points:
            self.index -= 1
            self.fail("no data path before the arrival")
        if abs(points[-1]["time"] - arrival) > 0.002:
            self.index -= 1
            self.fail("data arrival differs from the last point")

        capture_clock = ""
        required = None
        while required is None:
            line = self.take()
            total = TOTAL.match(line)
            step = STEP.match(line)
            if not line.strip() or CAPTURE_POINT.match(line) or POINT.match(line):
                continue
            if total and total.group(2) == "data required time":
                required = float(total.group(1))
            elif step and CLOCK_EDGE.match(step.group(4)):
                capture_clock = CLOCK_EDGE.match(step.group(4)).group(1)
            elif step and step.group(4) in CAPTURE_STEPS:
                pass
            else:
                self.index -= 1
                self.fail("unknown line on the capture side")

        # Check the closing sums against the two totals
        expected = [("rule", None), ("total", required), ("total", -arrival), ("rule", None)]
        for kind, value in expected:
            line = self.take()
            if kind == "rule" and not RULE.match(line.strip()):
                self.index -= 1
                self.fail("expected a rule")
            if kind == "total":
                match = re.match(rf"^\s+({NUMBER})\s+data (required|arrival) time$", line)
                if not match or abs(float(match.group(1)) - value) > 0.002:
                    self.index -= 1
                    self.fail("closing total differs")
        match = SLACK.match(self.take())
        if not match:
            self.index -= 1
            self.fail("expected the slack")
        slack = float(match.group(1))
        margin = required - arrival if self.side == "max" else arrival - required
        if abs(margin - slack) > 0.003:
            self.index -= 1
            self.fail(f"slack differs from the totals ({margin:.3f})")
        if (slack < 0) != (match.group(2) == "VIOLATED"):
            self.index -= 1
            self.fail("slack and its verdict disagree")

        if instance_of(points[0]) != start or instance_of(points[-1]) != end:
            self.index -= 1
            self.fail("data path does not run from the startpoint to the endpoint")
        if not capture_clock:
            clocked = CLOCKED_BY.search(end_note)
            capture_clock = clocked.group(1) if clocked else ""
        return measure(start, end, group, launch_clock, capture_clock, slack, points)


def instance_of(point):
    if point["cell"] in ("in", "out"):
        return point["pin"]
    return point["pin"].rsplit("/", 1)[0]


# Split the data path into cell and wire delay and count its cells
def measure(start, end, group, launch_clock, capture_clock, slack, points):
    cell_ps = 0.0
    wire_ps = 0.0
    hold_ps = 0.0
    cell_steps = []
    for before, after in zip(points, points[1:]):
        delay = after["time"] - before["time"]
        if after["cell"] not in ("in", "out") and instance_of(before) == instance_of(after):
            cell_ps += delay
            cell_steps.append((delay, after["cell"]))
            if instance_of(after).startswith(HOLD_PREFIX):
                hold_ps += delay
        else:
            wire_ps += delay

    cells = []
    for point in points:
        instance = instance_of(point)
        if point["cell"] in ("in", "out") or instance in (start, end):
            continue
        if not cells or cells[-1][0] != instance:
            cells.append((instance, point["cell"]))
    buffers = sum(1 for _, cell in cells if cell.startswith(BUFFER_PREFIXES))

    return {
        "start": points[0], "end": points[-1], "group": group, "launch_clock": launch_clock,
        "capture_clock": capture_clock, "slack": slack, "depth": len(cells), "buffers": buffers,
        "cell_ps": cell_ps, "wire_ps": wire_ps, "hold_ps": hold_ps, "data_ps": cell_ps + wire_ps,
        "largest": sorted(cell_steps, reverse=True)[:3],
    }


def bare(name):
    return re.sub(r"\[\d+\]", "", name.split("$")[0])


# Name the unit, its detail and register of a path's start or end
def place(point, side):
    pin = point["pin"]
    if point["cell"] in ("in", "out"):
        if pin.startswith(WEST_PORTS):
            edge = "west"
        elif pin.startswith(EAST_PORTS):
            edge = "east"
        else:
            edge = "north"
        kind = "inputs" if point["cell"] == "in" else "outputs"
        return f"{edge} {kind}", "", bare(pin)
    parts = instance_of(point).split(".")
    index = re.search(r"\[(\d+)\]", parts[0])
    if point["cell"].startswith(MACRO_PREFIX):
        if parts[0].startswith("g_queue"):
            bank = re.search(r"\[(\d+)\]", parts[2]).group(1)
            detail = f"queue {index.group(1)} bank {bank}"
        else:
            detail = f"scoreboard {parts[-2]}"
        return "register file pins", detail, pin.rsplit("/", 1)[1].split("[")[0]
    if parts[0].startswith("g_queue"):
        return "queue", index.group(1), ".".join(bare(part) for part in parts[2:])
    if parts[0].startswith("g_idtable"):
        table = parts[1].removeprefix("u_")
        return "ID tables", f"{table}{index.group(1)}", ".".join(bare(part) for part in parts[2:])
    if parts[0] == "u_grant_path":
        units = {"u_arbiter": "arbiter", "u_scoreboard": "scoreboard", "u_credit_pools": "credit pools",
                 "u_egress": "egress"}
        if parts[1] in units:
            return units[parts[1]], "", ".".join(bare(part) for part in parts[2:])
        return "grant path", "", ".".join(bare(part) for part in parts[1:])
    units = {"u_ingress": "ingress", "u_reset_sync": "reset synchronizer", "u_credit_return": "credit return",
             "u_counters": "counters", "u_core_regs": "core registers", "u_ahb_slave": "AHB slave"}
    if parts[0] in units:
        counter = re.search(r"\[(\d+)\]", parts[1]) if parts[0] == "u_counters" and len(parts) > 2 else None
        detail = counter.group(1) if counter else ""
        return units[parts[0]], detail, ".".join(bare(part) for part in parts[1:])
    raise ReportError(f"no unit for the {side} {pin}")


def path_class(start, end):
    start_kind = "input" if start["cell"] == "in" else "macro" if start["cell"].startswith(MACRO_PREFIX) else "register"
    end_kind = "output" if end["cell"] == "out" else "macro" if end["cell"].startswith(MACRO_PREFIX) else "register"
    if start_kind == "macro":
        return "out of a register file"
    if end_kind == "macro":
        return "into a register file"
    return f"{start_kind} to {end_kind}"


def read_summary(path):
    if not path.exists():
        raise ReportError(f"missing {path}")
    totals = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4 or fields[0] not in ("setup", "hold"):
            raise ReportError(f"{path}:{number}: unreadable summary line {line!r}")
        totals[fields[0]] = {"worst": float(fields[1]), "total": float(fields[2]), "count": int(fields[3])}
    for check, _ in CHECKS:
        if check not in totals:
            raise ReportError(f"{path}: no {check} line")
    return totals


# Keep the worst path of each failing endpoint pin
def failing_ends(report, side):
    worst = {}
    for path in PathReader(report, side).paths():
        if path["slack"] >= 0:
            continue
        pin = path["end"]["pin"]
        if pin not in worst or path["slack"] < worst[pin]["slack"]:
            worst[pin] = path
    return sorted(worst.values(), key=lambda path: path["slack"])


def describe(path, check, mode, corner):
    end_unit, end_detail, end_register = place(path["end"], "endpoint")
    start_unit, start_detail, start_register = place(path["start"], "startpoint")
    return {
        "check": check, "mode": mode, "corner": corner,
        "endpoint": path["end"]["pin"], "end_unit": end_unit, "end_detail": end_detail, "end_register": end_register,
        "startpoint": path["start"]["pin"], "start_unit": start_unit, "start_detail": start_detail,
        "start_register": start_register, "class": path_class(path["start"], path["end"]),
        "path_group": path["group"], "launch_clock": path["launch_clock"], "capture_clock": path["capture_clock"],
        "slack_ps": round(path["slack"], 3), "depth": path["depth"], "buffers": path["buffers"],
        "data_ps": round(path["data_ps"], 3), "cell_ps": round(path["cell_ps"], 3), "wire_ps": round(path["wire_ps"], 3),
        "hold_buffer_ps": round(path["hold_ps"], 3),
        "largest_cells": " ".join(f"{cell}:{delay:.1f}" for delay, cell in path["largest"]),
    }


def group_rows(rows, key):
    groups = defaultdict(list)
    for row in rows:
        groups[key(row)].append(row)
    table = []
    for name, members in groups.items():
        worst = min(members, key=lambda row: row["slack_ps"])
        data = worst["data_ps"]
        counts = defaultdict(int)
        for row in members:
            if row["end_detail"]:
                counts[row["end_detail"]] += 1
        details = [f"{detail} ({counts[detail]})" for detail in sorted(counts, key=lambda text: (len(text), text))]
        table.append({
            "name": name, "count": len(members), "worst": worst["slack_ps"],
            "tns": sum(row["slack_ps"] for row in members), "depth": max(row["depth"] for row in members),
            "cell_share": worst["cell_ps"] / data if data else 0.0, "wire_share": worst["wire_ps"] / data if data else 0.0,
            "details": ", ".join(details), "worst_row": worst,
        })
    return sorted(table, key=lambda group: group["worst"])


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}".rstrip())
    return "\n".join(lines)


def group_table(title, first, groups, with_details):
    header = [first, "Endpoints", "Worst slack (ps)", "TNS (ps)", "Worst depth", "Cell / wire of worst"]
    if with_details:
        header.insert(1, "Detail")
    rows = []
    for group in groups:
        row = [group["name"], str(group["count"]), f"{group['worst']:+.1f}", f"{group['tns']:.1f}",
               str(group["depth"]), f"{100 * group['cell_share']:.1f}% / {100 * group['wire_share']:.1f}%"]
        if with_details:
            row.insert(1, group["details"])
        rows.append(row)
    return list_table(title, header, rows)


def main():
    parser = argparse.ArgumentParser(description="Failing endpoints grouped by unit, from the timer's reports")
    parser.add_argument("--dir", help="folder of MODE_CORNER.CHECK.rpt and MODE_CORNER.summary")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("--run", default="", help="run named in the CSV's first line")
    parser.add_argument("--csv", help="every failing endpoint, one row each")
    parser.add_argument("--out", help="reStructuredText tables to write")
    parser.add_argument("--report", help="parse one setup report alone and list its failing endpoints")
    arguments = parser.parse_args()

    if arguments.report:
        try:
            ends = failing_ends(pathlib.Path(arguments.report), "max")
            rows = [describe(path, "setup", "", "") for path in ends]
        except ReportError as error:
            print(f"endpoint_groups: FAIL, {error}")
            return 1
        for row in rows:
            print(f"endpoint_groups: {row['slack_ps']:+9.3f} ps depth {row['depth']:3d} "
                  f"{row['start_unit']} -> {row['end_unit']}: {row['endpoint']}")
        print(f"endpoint_groups: {len(rows)} failing endpoints in {arguments.report}")
        return 0
    if not arguments.dir:
        parser.error("--dir or --report is needed")

    folder = pathlib.Path(arguments.dir)
    rows = []
    sessions = []
    try:
        for mode in arguments.modes.split():
            for corner in arguments.corners.split():
                totals = read_summary(folder / f"{mode}_{corner}.summary")
                for check, side in CHECKS:
                    report = folder / f"{mode}_{corner}.{check}.rpt"
                    if not report.exists():
                        raise ReportError(f"missing {report}")
                    ends = failing_ends(report, side)
                    found = [describe(path, check, mode, corner) for path in ends]
                    tns = sum(row["slack_ps"] for row in found)
                    timer = totals[check]

                    # Hold the parse to the timer's own count, worst slack and total
                    if len(found) != timer["count"]:
                        raise ReportError(f"{report}: {len(found)} failing endpoints parsed, the timer counts {timer['count']}")
                    if found and abs(found[0]["slack_ps"] - timer["worst"]) > 0.002:
                        raise ReportError(f"{report}: worst slack {found[0]['slack_ps']} against the timer's {timer['worst']:.3f}")
                    if abs(tns - timer["total"]) > 0.001 * len(found) + 0.01:
                        raise ReportError(f"{report}: TNS {tns:.3f} against the timer's {timer['total']:.3f}")

                    sessions.append([mode, corner, check, f"{timer['worst']:+.1f}", f"{tns:.1f}", str(len(found))])
                    rows.extend(found)
                    print(f"endpoint_groups: {mode} {corner} {check}: {len(found)} failing, worst "
                          f"{timer['worst']:+.1f} ps, TNS {tns:.1f} ps")
    except ReportError as error:
        print(f"endpoint_groups: FAIL, {error}")
        return 1

    # Write every failing endpoint
    if arguments.csv:
        fields = list(rows[0].keys()) if rows else ["check", "mode", "corner", "endpoint"]
        with open(arguments.csv, "w", newline="") as stream:
            stream.write(f"# scripts/endpoint_groups.py, {arguments.run}\n")
            writer = csv.DictWriter(stream, fieldnames=fields, lineterminator="\n")
            writer.writeheader()
            writer.writerows(rows)
        print(f"endpoint_groups: {len(rows)} rows in {arguments.csv}")

    # Group each failing check by end unit, by start and end unit, by register pair and by class
    tables = [list_table("Worst slack, TNS and failing endpoints by mode, corner and check",
                         ["Mode", "Corner", "Check", "Worst slack (ps)", "TNS (ps)", "Failing endpoints"], sessions)]
    for (mode, corner, check), members in sorted(group_by(rows).items()):
        label = f"{mode} {check} at {corner}"
        by_unit = group_rows(members, lambda row: row["end_unit"])
        by_pair = group_rows(members, lambda row: f"{row['start_unit']} -> {row['end_unit']}")
        by_register = group_rows(members, lambda row: f"{row['start_unit']}.{row['start_register']} -> "
                                                       f"{row['end_unit']}.{row['end_register']}")
        by_class = sorted(group_rows(members, lambda row: row["class"]), key=lambda group: CLASS_ORDER.index(group["name"]))
        tables.append(group_table(f"Failing {label} by end unit", "End unit", by_unit, True))
        tables.append(group_table(f"Failing {label} by start and end unit", "Start -> end unit", by_pair, True))
        tables.append(group_table(f"Failing {label} by start and end register", "Start -> end register", by_register, False))
        tables.append(group_table(f"Failing {label} by class", "Class", by_class, False))

        print(f"endpoint_groups: {label} by end unit")
        for group in by_unit:
            print(f"  {group['name']:22} {group['count']:5d} ends, worst {group['worst']:+7.1f} ps, TNS "
                  f"{group['tns']:8.1f} ps, depth {group['depth']:2d}, details {group['details']}")
        print(f"endpoint_groups: {label} by start and end register, worst path of each")
        for group in by_register:
            worst = group["worst_row"]
            print(f"  {group['name']}: {group['count']} ends, worst {group['worst']:+.1f} ps, depth {worst['depth']} "
                  f"({worst['buffers']} buf), data {worst['data_ps']:.1f} ps, cells {100 * group['cell_share']:.1f}%, "
                  f"wires {100 * group['wire_share']:.1f}%, hold buffers {worst['hold_buffer_ps']:.1f} ps")
            print(f"    {worst['startpoint']} -> {worst['endpoint']}")
            print(f"    largest cells {worst['largest_cells']}")

    if arguments.out:
        pathlib.Path(arguments.out).write_text("\n\n".join(tables) + "\n")
        print(f"endpoint_groups: tables in {arguments.out}")
    return 0


def group_by(rows):
    sessions = defaultdict(list)
    for row in rows:
        sessions[(row["mode"], row["corner"], row["check"])].append(row)
    return sessions


if __name__ == "__main__":
    sys.exit(main())
