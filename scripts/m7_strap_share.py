# M7 strap share

import argparse
import sys

from layout_db import covered_tracks, layer_tracks, load_design, read_flow_settings, reserved_stripes, run

LAYER = "M7"
STRAP_LIMIT = 0.25


def main():
    parser = argparse.ArgumentParser(description="Count the M7 tracks that the power straps take.")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF with the power grid")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("make_args", nargs="*", help="VAR=VALUE settings that the flow gets on make's command line")
    args = parser.parse_args()

    print(f"m7_strap_share: {args.def_file}", flush=True)
    settings = read_flow_settings(args.config, args.make_args, [])
    db, block = load_design(settings, args.def_file)
    dbu = block.getDbUnitsPerMicron()
    layer = db.getTech().findLayer(LAYER)
    if layer is None:
        print(f"ERROR the technology has no {LAYER}", flush=True)
        sys.exit(2)

    # Find the tracks and the chip top's stripes
    tracks, vertical = layer_tracks(block, LAYER)
    if not tracks:
        print(f"ERROR the design has no {LAYER} tracks", flush=True)
        sys.exit(2)
    reserved = covered_tracks(tracks, reserved_stripes(block, LAYER, vertical))
    if not reserved:
        print(f"ERROR the design has no {LAYER} routing blockage across the die", flush=True)
        sys.exit(2)
    free_count = len(tracks) - len(reserved)
    print(f"{LAYER}: {len(tracks)} tracks, {len(reserved)} reserved for the chip top, {free_count} left", flush=True)

    # Count the tracks that a strap or its spacing takes
    # A track counts as taken when a wire of minimum width on it would touch a strap or break its spacing.
    # A wide strap asks more spacing than the layer's minimum, so the spacing is looked up by the strap's width.
    half_width = layer.getWidth() // 2
    taken = set()
    in_reserve = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        net_taken = set()
        straps = 0
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer() is None or box.getTechLayer().getName() != LAYER:
                    continue
                low, high = (box.xMin(), box.xMax()) if vertical else (box.yMin(), box.yMax())
                span = (box.yMax() - box.yMin()) if vertical else (box.xMax() - box.xMin())
                if span < 2 * (high - low):
                    continue
                straps += 1
                reach = half_width + max(layer.getSpacing(), layer.getSpacing(high - low, span))
                net_taken |= covered_tracks(tracks, [(low - reach + 1, high + reach - 1)])
        if straps:
            print(f"{net.getName()}: {straps} {LAYER} straps on {len(net_taken)} tracks", flush=True)
        taken |= net_taken
        in_reserve |= net_taken & reserved

    share = len(taken - reserved) / free_count
    limit = int(STRAP_LIMIT * free_count)
    print(f"m7_strap_share: {len(taken - reserved)} of {free_count} free {LAYER} tracks hold straps, "
          f"{share * 100:.1f}% against a limit of {STRAP_LIMIT * 100:.0f}% ({limit} tracks)", flush=True)
    if in_reserve:
        print(f"m7_strap_share: FAIL, straps take {len(in_reserve)} tracks of the chip top's stripes", flush=True)
        sys.exit(1)
    if not taken:
        print(f"m7_strap_share: FAIL, no {LAYER} strap found", flush=True)
        sys.exit(1)
    if share > STRAP_LIMIT:
        print("m7_strap_share: FAIL", flush=True)
        sys.exit(1)
    print("m7_strap_share: PASS", flush=True)


run(main, "m7_strap_share")
