# SLVT share and instance count

import argparse
import re
import sys

from layout_db import is_fill, is_tap, load_design, read_flow_settings, run

SLVT_LIMIT = 0.32
PLANNED_INSTANCES = 47000
INSTANCE_LIMIT = 94000


# Count the cells of a synthesized netlist by master name
def netlist_masters(path):
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    masters = []
    with open(path) as handle:
        for line in handle:
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description="Count SLVT cells and instances, fill and taps aside.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file", help="placed or routed DEF")
    source.add_argument("--netlist", help="synthesized Verilog netlist")
    parser.add_argument("--config", help="the flow's config.mk, needed with --def")
    parser.add_argument("--stage", default="", help="name of the flow's stage, for the printout")
    parser.add_argument("make_args", nargs="*", help="VAR=VALUE settings that the flow gets on make's command line")
    args = parser.parse_args()
    label = f"slvt_share: {args.stage}" if args.stage else "slvt_share:"

    # Count instances by threshold flavour
    flavours = {}
    instances = 0
    if args.netlist:
        print(f"{label} {args.netlist}", flush=True)
        for name in netlist_masters(args.netlist):
            if name.startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            instances += 1
            flavour = name.rsplit("_", 1)[-1] if "_ASAP7_75t_" in name else "macro"
            flavours[flavour] = flavours.get(flavour, 0) + 1
    else:
        if not args.config:
            parser.error("--def needs --config")
        print(f"{label} {args.def_file}", flush=True)
        settings = read_flow_settings(args.config, args.make_args, [])
        db, block = load_design(settings, args.def_file)
        dbu = block.getDbUnitsPerMicron()
        cell_area = 0
        for inst in block.getInsts():
            master = inst.getMaster()
            if is_fill(master) or is_tap(master):
                continue
            instances += 1
            cell_area += master.getWidth() * master.getHeight()
            name = master.getName()
            flavour = name.rsplit("_", 1)[-1] if "_ASAP7_75t_" in name else "macro" if master.isBlock() else "other"
            flavours[flavour] = flavours.get(flavour, 0) + 1
    if instances == 0:
        print("ERROR the design has no instances", flush=True)
        sys.exit(2)
    for flavour, count in sorted(flavours.items()):
        print(f"{flavour:>6}: {count:6d} instances ({100.0 * count / instances:.1f}%)", flush=True)

    if not args.netlist:
        core = block.getCoreArea()
        utilization = 100.0 * cell_area / (core.dx() * core.dy())
        print(f"utilization without fill and taps: {utilization:.1f}% of a core of "
              f"{core.dx() * core.dy() / dbu / dbu:.0f} um2", flush=True)
    print(f"instances without fill and taps: {instances}, {100.0 * instances / PLANNED_INSTANCES:.0f}% of the "
          f"planned {PLANNED_INSTANCES}, limit {INSTANCE_LIMIT}", flush=True)

    share = flavours.get("SL", 0) / instances
    print(f"{label} {share * 100:.1f}% SLVT against a limit of {SLVT_LIMIT * 100:.0f}%", flush=True)
    faults = []
    if share > SLVT_LIMIT:
        faults.append("SLVT share")
    if instances > INSTANCE_LIMIT:
        faults.append("instance count")
    if faults:
        print(f"{label} FAIL, {' and '.join(faults)} over the limit", flush=True)
        sys.exit(1)
    print(f"{label} PASS", flush=True)


run(main, "slvt_share")
