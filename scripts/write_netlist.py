# Netlist from a layout DEF

import argparse
import os

import openroad
from layout_db import read_flow_settings, run, stop

PHYSICAL_CELLS = "TAPCELL* FILLER* DECAP*"


def main():
    parser = argparse.ArgumentParser(description="Write the Verilog netlist of a DEF, fill and taps aside.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--out", required=True)
    parser.add_argument("make_args", nargs="*", help="VAR=VALUE settings that the flow gets on make's command line")
    args = parser.parse_args()

    settings = read_flow_settings(args.config, args.make_args, [])
    tech = openroad.Tech()
    for path in [settings["TECH_LEF"]] + settings["SC_LEF"].split() + settings["ADDITIONAL_LEFS"].split():
        if not os.path.isfile(path):
            stop(f"LEF {path} is missing")
        tech.readLef(path)
    if not os.path.isfile(args.def_file):
        stop(f"DEF {args.def_file} is missing")
    design = openroad.Design(tech)
    design.readDef(args.def_file)
    design.evalTclString(f"write_verilog -remove_cells {{{PHYSICAL_CELLS}}} {{{args.out}}}")
    if not os.path.isfile(args.out):
        stop(f"no netlist was written to {args.out}")
    print(f"write_netlist: {args.def_file} to {args.out}", flush=True)


run(main, "write_netlist")
