# SLVT share and instance count

import argparse
import sys

from layout_db import is_fill, is_tap, load_design, read_flow_settings, run

SLVT_LIMIT = 0.32
PLANNED_INSTANCES = 47000
INSTANCE_LIMIT = 94000


def main():
    parser = argparse.ArgumentParser(description="Count SLVT cells and instances, fill and taps aside.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("make_args", nargs="*", help="VAR=VALUE settings that the flow gets on make's command line")
    args = parser.parse_args()

    print(f"slvt_share: {args.def_file}", flush=True)
    settings = read_flow_settings(args.config, args.make_args, [])
    db, block = load_design(settings, args.def_file)
    dbu = block.getDbUnitsPerMicron()

    # Count instances by threshold flavour
    flavours = {}
    instances = 0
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

    core = block.getCoreArea()
    utilization = 100.0 * cell_area / (core.dx() * core.dy())
    print(f"utilization without fill and taps: {utilization:.1f}% of a core of "
          f"{core.dx() * core.dy() / dbu / dbu:.0f} um2", flush=True)
    print(f"instances without fill and taps: {instances}, {100.0 * instances / PLANNED_INSTANCES:.0f}% of the "
          f"planned {PLANNED_INSTANCES}, limit {INSTANCE_LIMIT}", flush=True)

    share = flavours.get("SL", 0) / instances
    print(f"slvt_share: {share * 100:.1f}% SLVT against a limit of {SLVT_LIMIT * 100:.0f}%", flush=True)
    faults = []
    if share > SLVT_LIMIT:
        faults.append("SLVT share")
    if instances > INSTANCE_LIMIT:
        faults.append("instance count")
    if faults:
        print(f"slvt_share: FAIL, {' and '.join(faults)} over the limit", flush=True)
        sys.exit(1)
    print("slvt_share: PASS", flush=True)


run(main, "slvt_share")
