# Files that the makefiles need without a rule that writes them
#
# make reads its makefiles and prints its database without running a recipe. Every prerequisite of every rule has
# to be the target of a rule, match a pattern rule, be a committed file or be an installed file outside the
# checkout. A file that only a stage's recipe writes, with no rule of its own, is found by a serial make only
# when that stage happens to run first; under make -j, or from a clean checkout, make stops with "No rule to make
# target". The check fails on such a file, on a database line that it cannot read, and on a make that fails.
#
# With --dry-run, it also runs each goal given as make -n -j3 into an empty build folder, as from a clean checkout,
# and fails if make stops.

import argparse
import os
import re
import subprocess
import sys
import tempfile

DUMP_GOAL = "make-graph-dump"


def read_database(makefile, directory):
    """Print make's database for a makefile, running no recipe."""
    with tempfile.NamedTemporaryFile("w", suffix=".mk", delete=False) as stub:
        stub.write(f"{DUMP_GOAL}: ;\n")
    try:
        result = subprocess.run(["make", "-r", "-p", "-n", "--no-print-directory", "-f", makefile, "-f", stub.name,
                                 DUMP_GOAL], cwd=directory, capture_output=True, text=True)
    finally:
        os.unlink(stub.name)
    if result.returncode != 0:
        sys.stdout.write(result.stderr)
        raise SystemExit(f"make_graph: FAIL make could not read {makefile} (exit {result.returncode})")
    return result.stdout


def dry_run(makefile, goal, directory, build):
    """Run a goal as make -n -j3 into an empty build folder; give the fault or None."""
    result = subprocess.run(["make", "-n", "-j3", "--no-print-directory", "-f", makefile, goal, f"BUILD={build}"],
                            cwd=directory, capture_output=True, text=True)
    stops = [line for line in (result.stdout + result.stderr).split("\n") if "No rule to make target" in line
             or "***" in line]
    if result.returncode != 0 or stops:
        return f"exit {result.returncode}" + "".join(f"\n    {line}" for line in stops[:5])
    return None


def committed_files(directory):
    result = subprocess.run(["git", "ls-files"], cwd=directory, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stderr)
        raise SystemExit("make_graph: FAIL git could not list the committed files")
    return set(result.stdout.split())


RULE = re.compile(r"^([^\s#:=][^:=]*?)(::?)(?:\s+(.*))?$")


def parse(text):
    """Give the explicit rules (target to normal and order-only prerequisites) and the pattern targets."""
    lines = text.split("\n")
    try:
        implicit = lines.index("# Implicit Rules")
        files = lines.index("# Files")
    except ValueError:
        raise SystemExit("make_graph: FAIL the database has no implicit rules or files section")
    end = next((index for index in range(files, len(lines)) if lines[index].startswith("# VPATH")), None)
    if end is None:
        raise SystemExit("make_graph: FAIL the database's files section has no end")

    patterns = []
    for line in lines[implicit + 1:files]:
        match = RULE.match(line)
        if match and "%" in match.group(1):
            patterns.append(match.group(1))

    rules = {}
    unparsed = []
    not_target = False
    for number, line in enumerate(lines[files + 1:end], files + 2):
        if line == "":
            not_target = False
        elif line == "# Not a target:":
            not_target = True
        elif line.startswith("#") or line.startswith("\t"):
            continue
        else:
            match = RULE.match(line)
            if not match:
                unparsed.append((number, line))
                continue
            if not not_target:
                normal, _, order_only = (match.group(3) or "").partition("|")
                rules.setdefault(match.group(1), [])
                rules[match.group(1)] += [(name, False) for name in normal.split()]
                rules[match.group(1)] += [(name, True) for name in order_only.split()]
            not_target = False
    return rules, patterns, unparsed


def pattern_match(pattern, name):
    stem_at = pattern.index("%")
    prefix, suffix = pattern[:stem_at], pattern[stem_at + 1:]
    return len(name) > len(prefix) + len(suffix) and name.startswith(prefix) and name.endswith(suffix)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--makefile", default="Makefile")
    parser.add_argument("--directory", default=".", help="folder that make runs in, the checkout's root")
    parser.add_argument("--database", help="a database printed by make -p, read instead of running make")
    parser.add_argument("--dry-run", nargs="+", default=[], metavar="GOAL",
                        help="goals to run as make -n -j3 from an empty build folder")
    parser.add_argument("--empty-build", default="build/make_graph_clean",
                        help="build folder, relative to the root, that the dry runs name and that must not exist")
    args = parser.parse_args()

    root = os.path.abspath(args.directory)
    text = open(args.database).read() if args.database else read_database(args.makefile, root)
    committed = committed_files(root)
    rules, patterns, unparsed = parse(text)
    rules.pop(DUMP_GOAL, None)

    for number, line in unparsed:
        print(f"make_graph: FAIL line {number} of the database is not a rule: {line[:160]}")
    if not rules:
        print("make_graph: FAIL the database holds no rule")

    def local(name):
        return os.path.relpath(name, root) if os.path.isabs(name) and name.startswith(root + os.sep) else name

    targets = {local(name) for name in rules}
    missing = {}
    count = 0
    for target, prerequisites in rules.items():
        for name, _ in prerequisites:
            count += 1
            file_name = local(name)
            if file_name in targets or file_name in committed:
                continue
            if any(pattern_match(local(pattern), file_name) for pattern in patterns):
                continue
            if os.path.isabs(file_name) and os.path.exists(file_name):
                continue
            missing.setdefault(file_name, []).append(local(target))

    for file_name in sorted(missing):
        needers = ", ".join(sorted(set(missing[file_name])))
        print(f"make_graph: FAIL {file_name}, needed by {needers}: no rule writes it and it is not a committed file")
    dry_faults = 0
    if args.dry_run:
        if os.path.isabs(args.empty_build) or os.path.exists(os.path.join(root, args.empty_build)):
            raise SystemExit(f"make_graph: FAIL the dry runs' build folder {args.empty_build} has to be a relative "
                             "path that does not exist")
        for goal in args.dry_run:
            fault = dry_run(args.makefile, goal, root, args.empty_build)
            if fault:
                dry_faults += 1
                print(f"make_graph: FAIL make -n -j3 {goal} from an empty build folder stops: {fault}")
            else:
                print(f"make_graph: make -n -j3 {goal} from an empty build folder runs through")
        if os.path.exists(os.path.join(root, args.empty_build)):
            print(f"make_graph: FAIL the dry runs wrote {args.empty_build}")
            dry_faults += 1

    print(f"make_graph: {len(rules)} targets and {count} prerequisites read from {args.database or args.makefile}, "
          f"{len(patterns)} pattern rules, {len(missing)} files without a rule, {len(unparsed)} unread lines")
    if missing or unparsed or not rules or dry_faults:
        print("make_graph: FAIL")
        return 1
    print("make_graph: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
