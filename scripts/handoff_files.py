#!/usr/bin/env python3
"""Hand-off files"""

import argparse
import hashlib
import os
import shutil
import struct
import sys
from pathlib import Path

# GDSII records whose payload starts with two time stamps of six 2-byte words each
STAMPED_RECORDS = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def say(text):
    print(f"handoff_files: {text}", flush=True)


def fail(text):
    print(f"handoff_files: error: {text}", file=sys.stderr, flush=True)
    sys.exit(1)


def shown(path):
    """The path from the project root where it lies inside, else as given."""
    path = Path(os.path.abspath(path))
    try:
        return path.relative_to(Path(os.path.abspath(os.getcwd()))).as_posix()
    except ValueError:
        return path.as_posix()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def gds(args):
    data = bytearray(Path(args.gds).read_bytes())
    position = 0
    stamped = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            fail(f"{args.gds}: record of length {length} at byte {position}")
        if kind in STAMPED_RECORDS:
            if length < 28:
                fail(f"{args.gds}: {STAMPED_RECORDS[kind]} at byte {position} holds no time stamps")
            data[position + 4:position + 28] = bytes(24)
            stamped += 1
        if kind == 0x0400:
            break
        position += length
    else:
        fail(f"{args.gds} ends without ENDLIB")
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_bytes(bytes(data))
    say(f"wrote {out} from {args.gds}, {stamped} time stamps set to zero")


def record(args):
    lines = [f"# Hand-off files of tlp_order, written by make views from {shown(args.layout)}",
             f"# Layout SHA-256 {sha256(args.layout)}"]
    for label, path in args.file:
        if not Path(path).is_file():
            fail(f"{path} is missing")
        lines.append(f"{sha256(path)}  {label}")
        say(f"{label}: {lines[-1].split()[0]}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    say(f"wrote {args.out}, {len(args.file)} checksums")


def verify(args):
    faults = 0
    listed = 0
    for line in Path(args.record).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        expected, label = line.split(None, 1)
        listed += 1
        path = Path(args.folder) / label
        if not path.is_file():
            say(f"FAIL {label} is missing from {args.folder}")
            faults += 1
            continue
        found = sha256(path)
        if found != expected:
            say(f"FAIL {label} has checksum {found}, the record gives {expected}")
            faults += 1
    if not listed:
        fail(f"{args.record} lists no file")
    if faults:
        say(f"FAIL, {faults} of {listed} files differ from {args.record}")
        sys.exit(1)
    say(f"PASS, {listed} files in {args.folder} match {args.record}")


def commit(args):
    source = Path(args.source)
    target = Path(args.target)
    names = [name for pattern in args.pattern for name in sorted(path.name for path in source.glob(pattern))]
    if not names:
        fail(f"{source} holds no file like {' '.join(args.pattern)}")
    missing = [pattern for pattern in args.pattern if not any(source.glob(pattern))]
    if missing:
        fail(f"{source} holds no file like {' '.join(missing)}")

    # Remove the views of an earlier layout first, so that none is left behind
    target.mkdir(parents=True, exist_ok=True)
    for pattern in args.pattern:
        for old in target.glob(pattern):
            old.unlink()
    for name in names:
        shutil.copyfile(source / name, target / name)
        say(f"{target / name}")
    say(f"copied {len(names)} views from {source} to {target}")


def main():
    parser = argparse.ArgumentParser(description="Copy, record and check the hand-off files.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("gds", help="copy a GDS with its time stamps set to zero")
    command.add_argument("--gds", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("record", help="write the SHA-256 checksums of files")
    command.add_argument("--file", nargs=2, action="append", required=True, metavar=("LABEL", "PATH"))
    command.add_argument("--layout", required=True, help="the routed database that the views come from")
    command.add_argument("--out", required=True)

    command = commands.add_parser("verify", help="check files against a record of checksums")
    command.add_argument("--record", required=True)
    command.add_argument("--folder", required=True)

    command = commands.add_parser("commit", help="copy the text views into the committed folder")
    command.add_argument("--source", required=True)
    command.add_argument("--target", required=True)
    command.add_argument("pattern", nargs="+")

    args = parser.parse_args()
    for name in ("gds", "layout"):
        path = getattr(args, name, None)
        if path and not Path(path).is_file():
            fail(f"{path} is missing")
    {"gds": gds, "record": record, "verify": verify, "commit": commit}[args.command](args)


if __name__ == "__main__":
    main()
