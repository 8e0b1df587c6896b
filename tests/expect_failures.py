# Own checks on bad inputs

import os
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PYTHON_EXE = os.environ.get("PYTHON_EXE", "python3")
LAYER_MAP = os.path.join(FLOW_HOME, "platforms/asap7/KLayout/asap7.lyt")
CASES_LOG = os.environ.get("CASES_LOG", "build/dft/cases")

# GDS pairs that the layer comparison reads, built from their descriptions
GDS_PAIRS = ["gds_pair_good", "gds_cell_moved", "gds_m5_changed"]
BUILDS = [(f"GDS pair {name}", [PYTHON_EXE, "tests/gds_pair.py", "--description", f"tests/cases/{name}.txt",
                                 "--layer-map", LAYER_MAP, "--out", f"{CASES_LOG}/{name}"]) for name in GDS_PAIRS]


def gds_diff(name):
    return [PYTHON_EXE, "scripts/gds_layer_diff.py", f"{CASES_LOG}/{name}_before.gds", f"{CASES_LOG}/{name}_after.gds",
            "--layer-map", LAYER_MAP]


def pin_vias(name):
    lefs = [os.path.join(FLOW_HOME, "platforms/asap7/lef", name) for name in
            ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef")]
    return ["openroad", "-python", "-exit", "scripts/metal_eco_pin_vias.py", "--lef"] + lefs + \
        ["--def", "tests/cases/metal_eco_start.def", "--vias", f"tests/cases/metal_eco_pin_via_{name}.txt",
         "--out", f"{CASES_LOG}/metal_eco_pin_via_{name}.rpt"]


def router_report(name):
    return ["python3", "scripts/metal_eco_router_report.py", "--report", f"tests/cases/metal_eco_router_{name}.rpt",
            "--blocked", "tests/cases/metal_eco_router_blocked.txt", "--request", "tests/cases/metal_eco_router_request.tcl",
            "--out", f"{CASES_LOG}/metal_eco_router_{name}.rpt",
            "--set-aside", f"{CASES_LOG}/metal_eco_router_{name}_aside.rpt"]


def floorplan_pending(def_name, pending):
    return ["openroad", "-python", "-exit", "scripts/check_floorplan.py", "--def", f"tests/cases/{def_name}.def",
            "--config", "flow/config.mk", "--signoff", "tests/cases/floorplan_square_power.toml",
            "--pending", f"tests/cases/floorplan_pending_{pending}.txt"]


def make_graph(name, goal):
    return ["python3", "scripts/check_make_graph.py", "--makefile", f"tests/cases/make_graph_{name}.mk",
            "--dry-run", goal]


def spare_cells(name):
    return ["openroad", "-python", "-exit", "scripts/spare_cells.py", "--def", f"tests/cases/spare_cells_{name}.def",
            "--config", "flow/config.mk"]


# Each case gives its command, the exit code of a check that ran and failed (0 for an input that must pass), and a
# line that names the fault or the result
CASES = [
    ("square outline", ["openroad", "-python", "-exit", "scripts/check_floorplan.py",
                        "--def", "tests/cases/floorplan_square.def", "--config", "flow/config.mk",
                        "--signoff", "tests/cases/floorplan_square_power.toml"],
     1, "FAIL outline: 40.00 x 40.00 um"),
    ("outline off its freeze figures", ["openroad", "-python", "-exit", "scripts/check_floorplan.py",
                                        "--def", "tests/cases/floorplan_square.def", "--config", "flow/config.mk",
                                        "--signoff", "tests/cases/floorplan_square_power.toml"],
     1, "FAIL outline at freeze: die 40.000 x 40.000 um"),
    ("wide M7 straps", ["openroad", "-python", "-exit", "scripts/m7_strap_share.py",
                        "--def", "tests/cases/m7_straps_wide.def", "--config", "flow/config.mk"],
     1, "50.0% against a limit of 25%"),
    ("footprint with a moved pin", ["openroad", "-python", "-exit", "scripts/footprint.py",
                                    "--def", "tests/cases/footprint_pin_moved.def", "--config", "flow/config.mk",
                                    "--source", "a layout with clk_core at x 99.660 um",
                                    "--check", "tests/cases/footprint_two_pins.def"],
     1, "has '+ PLACED ( 99660 135498 ) N ;', the DEF gives '+ PLACED ( 99708 135498 ) N ;'"),
    ("power window missing", ["python3", "scripts/power_window.py", "--config", "tests/cases/power_no_window.toml",
                              "--from-ns", "posted_drain_start_ns", "--to-ns", "posted_drain_end_ns",
                              "--out", f"{CASES_LOG}/power_no_window"],
     1, "has no single from_ns line"),
    ("shape on M8", [PYTHON_EXE, "scripts/check_gds_layers.py", "--gds", "tests/cases/gds_above_m7.txt",
                     "--layer-map", LAYER_MAP],
     1, "FAIL, 1 shapes above M7"),
    ("half SLVT", ["openroad", "-python", "-exit", "scripts/slvt_share.py",
                   "--def", "tests/cases/slvt_heavy.def", "--config", "flow/config.mk"],
     1, "FAIL, SLVT share over the limit"),
    ("half SLVT at synthesis", ["python3", "scripts/slvt_share.py", "--netlist", "tests/cases/slvt_heavy.v",
                                "--stage", "synthesis"],
     1, "synthesis FAIL, SLVT share over the limit"),
    ("ID tables without regions", ["openroad", "-python", "-exit", "scripts/check_floorplan.py",
                                   "--def", "tests/cases/floorplan_square.def", "--config", "flow/config.mk",
                                   "--signoff", "tests/cases/floorplan_square_power.toml"],
     1, "FAIL table regions: 0 of 4 ID table regions"),
    ("listed miss that passes", floorplan_pending("floorplan_square_utilized", "met"),
     1, "FAIL utilization: 45.8% (cells, taps and macros over a core of 1 um2), target 46% +- 2 up to global placement (listed as open, but it passes; remove the listing)"),
    ("listed miss not run", floorplan_pending("floorplan_square", "feed"),
     1, "FAIL open items: listed as open and not run: feed points VDD pitch, feed points VSS pitch"),
    ("pending row of no check", floorplan_pending("floorplan_square", "unknown"),
     1, "floorplan_pending_unknown.txt line 1: floorplan-feed-pitches names no check of the floorplan check"),
    ("pending row without a reason", floorplan_pending("floorplan_square", "no_reason"),
     1, "floorplan_pending_no_reason.txt line 1 is not a key and a reason"),
    ("picture with flat names", ["openroad", "-python", "-exit", "scripts/layout_picture.py",
                                 "--def", "tests/cases/picture_flat_names.def", "--config", "flow/config.mk",
                                 "--out", f"{CASES_LOG}/picture_flat_names.png", "--color-by", "unit"],
     1, "more than 20% of the cell area has no unit"),
    ("picture without cells", ["openroad", "-python", "-exit", "scripts/layout_picture.py",
                               "--def", "tests/cases/picture_no_cells.def", "--config", "flow/config.mk",
                               "--out", f"{CASES_LOG}/picture_no_cells.png", "--color-by", "kind"],
     2, "holds no standard cells"),
    ("pin on the wrong side", ["python3", "scripts/compare_views.py", "pins", "--lef", "tests/cases/views_pin_wrong_side.lef",
                               "--pin-order", "tests/cases/views_pin_order.tsv"],
     1, "data_in touches south in the abstract, north in the pin order"),
    ("implant obstruction", ["python3", "scripts/compare_views.py", "pins", "--lef", "tests/cases/views_implant_obstruction.lef",
                             "--pin-order", "tests/cases/views_pin_order.tsv"],
     1, "obstructions on LVTN, outside M1 to M7"),
    ("model slack 20 ps off", ["python3", "scripts/compare_views.py", "timing", "--ports", "tests/cases/views_slack_off_ports.tsv",
                               "--corner", "SS", "tests/cases/views_slack_off_signoff.tsv", "tests/cases/views_slack_off_model.tsv"],
     1, "sign-off 118.50 ps, model 98.50 ps, difference -20.00 ps, FAIL"),
    ("hand-off constraints off sign-off", ["python3", "scripts/compare_views.py", "standalone", "--case", "func_SS",
                                           "tests/cases/views_slack_off_signoff.tsv", "tests/cases/views_slack_off_model.tsv"],
     1, "FAIL func_SS data_in setup: sign-off 118.500 ps, hand-off constraints 98.500 ps"),
    ("stale checksum", ["python3", "scripts/handoff_files.py", "verify", "--record", "tests/cases/views_checksum_stale.sha256",
                        "--folder", "tests/cases"],
     1, "FAIL views_slack_off_ports.tsv has checksum"),
    ("SDC that reads outside", ["python3", "scripts/write_handoff_sdc.py", "--sdc", "tests/cases/views_sdc_unresolved.sdc",
                                "--corner", "SS", "--clocks-only", "--out", f"{CASES_LOG}/views_sdc_unresolved.sdc"],
     1, "cannot write this line so that it stands alone"),
    ("broken chain", ["make", "--no-print-directory", "-f", "tools/dft.mk", "scan-sim",
                      "SCAN_NETLIST=tests/cases/scan_chain_break.v", "SCAN_ARGS=+max_length=64",
                      f"SCAN_LOG={CASES_LOG}/scan_chain_break.log"],
     2, "chain 5 passes no pulse"),
    ("unknown response", ["make", "--no-print-directory", "-f", "tools/dft.mk", "reset-sim",
                          "RESET_NETLIST=tests/cases/reset_unknown.sv",
                          f"RESET_LOG={CASES_LOG}/reset_unknown.log"],
     2, "RESET FAIL"),
    ("stage file without a rule", make_graph("no_rule", "check-placed"),
     1, "make_graph: FAIL build/make_graph_case/placed.def, needed by check-placed: no rule writes it"),
    ("stage file with its rule", make_graph("stage_rule", "check-placed"), 0, "make_graph: PASS"),
    ("dry run that stops", make_graph("dry_stop", "signoff"),
     1, "make_graph: FAIL make -n -j3 signoff from an empty build folder stops"),
    ("make database line that is not a rule", ["python3", "scripts/check_make_graph.py", "--database",
                                               "tests/cases/make_graph_unread.txt"],
     1, "is not a rule: this line is not a rule"),
    ("spare clusters that pass", spare_cells("good") + ["--list", f"{CASES_LOG}/spare_cells_good.tsv"],
     0, "spare_cells: PASS"),
    ("spare clusters taken out", spare_cells("sparse"),
     1, "FAIL distance: a row point lies 21.924 um in x from the nearest cluster"),
    ("spare cluster incomplete", spare_cells("faults"),
     1, "FAIL incomplete cluster: c000 holds 15 of 16 cells, lacks xor2_0"),
    ("spare with the west flavour in the east", spare_cells("faults"),
     1, "FAIL wrong flavour: spare_c001_nand2_1 in the east half is NAND2x1_ASAP7_75t_L"),
    ("spare xp cell", spare_cells("faults"),
     1, "FAIL xp cell: spare_c000_inv_1 is INVxp67_ASAP7_75t_L"),
    ("tie net out of its cluster", spare_cells("faults"),
     1, "FAIL tie net leaves its cluster: spare_c001_lo reaches status_register"),
    ("spare flop on a stray clock", spare_cells("faults"),
     1, "FAIL clock from neither port: spare_c001_flop_1 CLK stops at clock_divider"),
    ("GDS pair with M2 and M3 changes", gds_diff("gds_pair_good"),
     0, "changed layers: M2 M3\n"),
    ("GDS pair with a moved cell", gds_diff("gds_cell_moved"),
     1, "moved: INVx2_ASAP7_75t_L at (2.160, 1.080) R0 now INVx2_ASAP7_75t_L at (2.214, 1.080) R0"),
    ("GDS pair with an M5 change", gds_diff("gds_m5_changed"),
     1, "FAIL, shapes changed outside the allowed layers: M5"),
    ("metal-only ECO with a longer M5 wire", ["python3", "scripts/metal_eco_splice.py", "--tech-lef",
                                              os.path.join(FLOW_HOME, "platforms/asap7/lef/asap7_tech_1x_201209.lef"),
                                              "--start", "tests/cases/metal_eco_start.def",
                                              "--check", "tests/cases/metal_eco_m5_longer.def",
                                              "--report", f"{CASES_LOG}/metal_eco_m5_longer.json"],
     1, "long_net: a path above M4 added: M5 ( 1200 1140 ) ( * 5200 )"),
    ("metal-only ECO via in a pin's middle", pin_vias("on"),
     0, "1 new vias down to M1, 0 of them with an M1 cover off the pins"),
    ("metal-only ECO via off a pin's middle", pin_vias("off"),
     1, "1 new vias down to M1, 1 of them with an M1 cover off the pins"),
    ("metal-only ECO router violations against blocked boxes or the own net alone", router_report("blocked_only"),
     0, "4 router violations, 4 of them of a branch against blocked boxes or its own net alone, 0 kept"),
    ("metal-only ECO router violations outside the blocked boxes or with other nets", router_report("kept"),
     1, "4 router violations, 1 of them of a branch against blocked boxes or its own net alone, 3 kept"),
    ("metal-only ECO router report with a cut violation", router_report("unparsed"),
     2, "line 4 is not a violation of the router's report"),
    ("metal-only ECO keep on an undeclared signal", ["python3", "scripts/metal_eco_keep.py",
                                                     "--patches", "tests/cases/metal_eco_keep_undeclared.patch",
                                                     "--before", ".", "--after", ".",
                                                     "--names", f"{CASES_LOG}/metal_eco_keep_names.txt"],
     1, "no declaration of order_credit in ./tests/cases/metal_eco_keep_source.sv"),
    ("metal-only ECO edits made on another layout", ["python3", "scripts/metal_eco_netlist_patch.py",
                                                     "--netlist", "tests/cases/metal_eco_netlist.v",
                                                     "--edits", "tests/cases/metal_eco_edits_stale.json",
                                                     "--out", f"{CASES_LOG}/metal_eco_netlist_patched.v"],
     1, "spare_c000_nand2_0/A is on spare_c000_lo, the edits say spare_c001_lo"),
]


def main():
    os.makedirs(CASES_LOG, exist_ok=True)
    passed = 0
    failed = 0

    # Build the inputs that are written at run time
    for name, command in BUILDS:
        print(f"build {name}: {' '.join(command)}", flush=True)
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            print(f"build {name}: could not run ({error})", flush=True)
            failed += 1
            continue
        if result.returncode != 0:
            print(f"build {name}: failed (exit {result.returncode})\n{result.stdout}{result.stderr}", flush=True)
            failed += 1

    for name, command, exit_code, expected in CASES:
        print(f"case {name}: {' '.join(command)}", flush=True)
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            print(f"case {name}: could not run ({error})", flush=True)
            failed += 1
            continue
        output = result.stdout + result.stderr
        with open(os.path.join(CASES_LOG, name.replace(" ", "_") + ".out"), "w") as handle:
            handle.write(output)
        if result.returncode == exit_code and expected in output:
            outcome = "passes" if exit_code == 0 else "fails"
            print(f"case {name}: {outcome} as expected (exit {result.returncode}, saw '{expected.strip()}')", flush=True)
            passed += 1
            continue
        tail = "\n".join(output.strip().splitlines()[-8:])
        print(f"case {name}: did not end as expected (exit {result.returncode}, wanted exit {exit_code} and '{expected.strip()}')\n{tail}",
              flush=True)
        failed += 1
    print(f"{passed} passed, {failed} failed", flush=True)
    sys.exit(0 if failed == 0 else 1)


main()
