# Cell models for netlist simulation

import argparse
import glob
import os
import re
import sys

FLAVOURS = ["R", "L", "SL"]


def main():
    parser = argparse.ArgumentParser(description="Write the kit's cell models for every threshold flavour.")
    parser.add_argument("--kit", required=True, help="the platform's verilog/stdcell folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--exclude", nargs="*", default=[], help="cells that have a model of their own")
    args = parser.parse_args()

    sources = sorted(glob.glob(os.path.join(args.kit, "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        print(f"ERROR no cell models in {args.kit}", flush=True)
        sys.exit(2)

    # Rename each module for each flavour
    # The kit ships the RVT models only; the other flavours differ in timing, which these runs do not use.
    module_pattern = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", re.S | re.M)
    count = 0
    with open(args.out, "w") as out:
        for source in sources:
            text = open(source).read()
            for flavour in FLAVOURS:
                def rename(match):
                    nonlocal count
                    name = f"{match.group(1)}_ASAP7_75t_{flavour}"
                    if name in args.exclude:
                        return f"// {name} has a model of its own"
                    count += 1
                    return re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", match.group(0), count=1)
                out.write(f"// {os.path.basename(source)}, flavour {flavour}\n")
                out.write(module_pattern.sub(rename, text))
                out.write("\n")
    print(f"cell_models: {count} cell models from {len(sources)} files in {args.out}", flush=True)


main()
