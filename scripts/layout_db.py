# Layout reading for the own checks

import os
import subprocess
import sys

try:
    import odb
except ImportError:
    odb = None

LEF_SETTINGS = ["TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS"]


def stop(text):
    print(f"ERROR {text}", flush=True)
    sys.exit(2)


def read_flow_settings(config, make_args, names):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        stop("FLOW_HOME is not set, so the flow's settings cannot be read")
    if not os.path.isfile(config):
        stop(f"the flow configuration {config} is missing")
    wanted = list(dict.fromkeys(LEF_SETTINGS + list(names)))
    command = ["make", "--no-print-directory", "-f", os.path.join(flow_home, "Makefile"),
               f"DESIGN_CONFIG={os.path.abspath(config)}", *make_args]
    command += [f"print-{name}" for name in wanted]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    if result.returncode != 0:
        stop(f"the flow's settings could not be read:\n{result.stderr[-2000:]}")
    settings = {}
    for line in result.stdout.splitlines():
        name, colon, value = line.partition(":")
        if colon and name in wanted:
            settings[name] = value.strip()
    missing = [name for name in wanted if name not in settings]
    if missing:
        stop(f"the flow printed no value for {', '.join(missing)}")
    return settings


def load_design(settings, def_file):
    if odb is None:
        stop("the odb module is missing; run this script with openroad -python")
    lef_files = [settings["TECH_LEF"]] + settings["SC_LEF"].split() + settings["ADDITIONAL_LEFS"].split()
    db = odb.dbDatabase.create()
    for path in lef_files:
        if not os.path.isfile(path):
            stop(f"LEF {path} is missing")
        print(f"reading {path}", flush=True)
        odb.read_lef(db, path)
    if not os.path.isfile(def_file):
        stop(f"DEF {def_file} is missing")
    print(f"reading {def_file}", flush=True)
    odb.read_def(db.getTech(), def_file)
    if db.getChip() is None or db.getChip().getBlock() is None:
        stop(f"{def_file} holds no design")
    return db, db.getChip().getBlock()


def is_fill(master):
    return master.getName().startswith(("FILLER", "DECAP")) or master.getType() == "CORE_SPACER"


def is_tap(master):
    return master.getName().startswith("TAPCELL") or master.getType() in ("CORE_WELLTAP", "ENDCAP")


def layer_tracks(block, layer_name):
    for grid in block.getTrackGrids():
        layer = grid.getTechLayer()
        if layer.getName() == layer_name:
            vertical = layer.getDirection() == "VERTICAL"
            return (grid.getGridX() if vertical else grid.getGridY()), vertical
    return [], None


def reserved_stripes(block, layer_name, vertical):
    die = block.getDieArea()
    stripes = []
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is None or box.getTechLayer().getName() != layer_name:
            continue
        if vertical and box.yMin() <= die.yMin() and box.yMax() >= die.yMax():
            stripes.append((box.xMin(), box.xMax()))
        elif not vertical and box.xMin() <= die.xMin() and box.xMax() >= die.xMax():
            stripes.append((box.yMin(), box.yMax()))
    return sorted(stripes)


def covered_tracks(tracks, spans):
    covered = set()
    for low, high in spans:
        for index, track in enumerate(tracks):
            if low <= track <= high:
                covered.add(index)
    return covered


def run(main, name):
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        print(f"ERROR {name} could not run: {error!r}", flush=True)
        raise SystemExit(2)
