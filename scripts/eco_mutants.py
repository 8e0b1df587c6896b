#!/usr/bin/env python3
"""Mutants of release 1.1's read handshake and CTRL crossing, each run at one or more clk_core periods."""

import argparse
import concurrent.futures
import json
import os
import shutil
import subprocess
import sys
import time

MODELS = ["rtl/models/ICGx1_ASAP7_75t_L.sv", "rtl/models/ICGx5_ASAP7_75t_L.sv", "rtl/models/fakeregfile_64x64.sv", "rtl/models/fakeregfile_32x46.sv"]
BUILD_THREADS = 4
PARALLEL_BUILDS = 2


def log(text):
    print(f"eco_mutants: {text}", flush=True)


# Read the bench's files and runs from the patched copy's description
def read_design(design_path, source):
    with open(design_path) as handle:
        design = json.load(handle)
    rtl = [os.path.relpath(name, source) for name in design["files"]]
    bench = [os.path.relpath(name, source) for name in design["bench"]["files"]]
    for name in rtl + bench:
        if name.startswith(".."):
            raise ValueError(f"{name} lies outside {source}")
    period = design["clocks"][0]["period_ns"]
    return design["bench"]["top"], rtl + MODELS + bench, design["bench"]["plusargs"], period


# Check that a patch changes RTL only
def patch_paths(patch_path):
    paths = []
    with open(patch_path) as handle:
        for line in handle:
            if line.startswith("+++ "):
                paths.append(line[4:].split("\t")[0].strip())
    return paths


def build(copy, top, files, output):
    obj = os.path.abspath(os.path.join(copy, "obj"))
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", str(BUILD_THREADS), "--top-module", top,
               "-Mdir", obj, "-o", "bench"] + files
    with open(output, "w") as handle:
        result = subprocess.run(command, cwd=copy, stdout=handle, stderr=subprocess.STDOUT)
    binary = os.path.join(obj, "bench")
    return binary if result.returncode == 0 and os.path.isfile(binary) else None


# Run one plusargs entry and judge it as sign-off does
def run_bench(binary, plusargs, period, log_path, timeout, root):
    command = [binary] + plusargs.split() + [f"+period_ns={period}"]
    try:
        with open(log_path, "w") as handle:
            result = subprocess.run(command, cwd=root, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return "time-out"
    with open(log_path, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    printed = [line for line in lines if not line.startswith("- ")]
    if result.returncode != 0:
        return f"exit code {result.returncode}"
    if any("BENCH FAIL" in line or "Assertion failed" in line or line.startswith("%Error") for line in lines):
        first = next((line for line in printed if line.startswith("ERROR") or line.startswith("%Error")), "BENCH FAIL")
        return first[:160]
    if not printed or printed[-1] != "BENCH PASS":
        return "no BENCH PASS"
    return None


def copy_sources(source, copy):
    shutil.rmtree(copy, ignore_errors=True)
    os.makedirs(copy)
    for folder in ("rtl", "tb"):
        shutil.copytree(os.path.join(source, folder), os.path.join(copy, folder))


# Build one copy and run its runs at each clk_core period; at a period, stop at the first failing run unless every
# run is asked for
def build_and_run(name, copy, top, files, runs, periods, timeout, root, all_runs):
    started = time.time()
    binary = build(copy, top, files, os.path.join(copy, "build.log"))
    if binary is None:
        return {"name": name, "build": False, "failures": {}, "seconds": time.time() - started}
    failures = {}
    for period in periods:
        failures[period] = []
        for index, plusargs in enumerate(runs):
            log_path = os.path.join(copy, f"run{index:02d}_{period}.log")
            problem = run_bench(binary, plusargs, period, log_path, timeout, root)
            if problem:
                failures[period].append((plusargs, problem))
                if not all_runs:
                    break
    return {"name": name, "build": True, "failures": failures, "seconds": time.time() - started}


def killed_at(outcome):
    return [period for period, failed in outcome["failures"].items() if failed]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="patched copy holding rtl/, tb/ and design.json")
    parser.add_argument("--mutants", required=True, help="folder of NN_name.patch files against the copy")
    parser.add_argument("--work", required=True, help="scratch folder for the mutated copies")
    parser.add_argument("--timeout", type=float, default=60.0, help="seconds per run before it counts as a hang")
    parser.add_argument("--only", nargs="*", default=[], help="names of the mutants to run, all by default")
    parser.add_argument("--proved", nargs="*", default=[], help="numbers of mutants proved equivalent at the ports")
    parser.add_argument("--proof", default="", help="the proof that covers them, for the log")
    parser.add_argument("--all-runs", action="store_true", help="run every run of a mutant after the first failure")
    parser.add_argument("--periods", nargs="*", type=float, default=[],
                        help="clk_core periods in ns at which every mutant must be killed, the design's by default")
    args = parser.parse_args()

    root = os.getcwd()
    source = os.path.normpath(args.source)
    top, files, runs, period = read_design(os.path.join(source, "design.json"), source)
    periods = args.periods if args.periods else [period]
    patches = sorted(name for name in os.listdir(args.mutants) if name.endswith(".patch"))
    if args.only:
        patches = [name for name in patches if name[:-len(".patch")] in args.only]
    if not patches:
        log(f"no mutant patches in {args.mutants}")
        return 1
    log(f"{len(patches)} mutants, {len(runs)} runs each, clk_core at {', '.join(f'{value} ns' for value in periods)}")
    os.makedirs(args.work, exist_ok=True)

    # Pass every run on the unmutated copy first
    log("building the unmutated copy")
    reference = os.path.join(args.work, "unmutated")
    copy_sources(source, reference)
    result = build_and_run("unmutated", reference, top, files, runs, periods, args.timeout, root, True)
    if not result["build"]:
        log(f"FAIL: the unmutated copy does not build, see {reference}/build.log")
        return 1
    if killed_at(result):
        for period in killed_at(result):
            for plusargs, problem in result["failures"][period]:
                log(f"FAIL: unmutated run '{plusargs}' at {period} ns: {problem}")
        log("FAIL: the unmutated copy must pass every run")
        return 1
    log(f"unmutated copy passes {len(runs)} runs at each period in {result['seconds']:.0f} s")

    # Apply each patch to its own copy
    jobs = []
    for patch in patches:
        name = patch[:-len(".patch")]
        patch_path = os.path.join(args.mutants, patch)
        outside = [path for path in patch_paths(patch_path) if not path.startswith("b/rtl/")]
        if outside or not patch_paths(patch_path):
            log(f"FAIL: {patch} must change files under rtl/ only")
            return 1
        copy = os.path.join(args.work, name)
        copy_sources(source, copy)
        with open(patch_path) as handle:
            applied = subprocess.run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-s", "-d", copy],
                                     stdin=handle, capture_output=True, text=True)
        if applied.returncode != 0:
            log(f"FAIL: {patch} does not apply: {applied.stdout.strip()} {applied.stderr.strip()}")
            return 1
        jobs.append((name, copy))

    # Build at most two copies at a time and run each
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=PARALLEL_BUILDS) as pool:
        futures = {pool.submit(build_and_run, name, copy, top, files, runs, periods, args.timeout, root,
                               args.all_runs): name for name, copy in jobs}
        for future in concurrent.futures.as_completed(futures):
            outcome = future.result()
            results[outcome["name"]] = outcome
            if not outcome["build"]:
                log(f"{outcome['name']}: build failed")
                continue
            for period in periods:
                if outcome["failures"][period]:
                    plusargs, problem = outcome["failures"][period][0]
                    log(f"{outcome['name']}: killed at {period} ns by '{plusargs}' ({problem})")
                else:
                    log(f"{outcome['name']}: SURVIVED all {len(runs)} runs at {period} ns")
            log(f"{outcome['name']}: done after {outcome['seconds']:.0f} s")

    # Summarize
    # A mutant counts as killed only when it is killed at every period; one that some period lets through is a
    # survivor there and needs a better test.
    killed = [name for name, copy in jobs if results[name]["build"] and len(killed_at(results[name])) == len(periods)]
    partial = [name for name, copy in jobs
               if results[name]["build"] and 0 < len(killed_at(results[name])) < len(periods)]
    survived = [name for name, copy in jobs if results[name]["build"] and not killed_at(results[name])]
    broken = [name for name, copy in jobs if not results[name]["build"]]
    with open(os.path.join(args.work, "summary.txt"), "w") as handle:
        for name, copy in jobs:
            outcome = results[name]
            if not outcome["build"]:
                handle.write(f"{name} build-failed\n")
                continue
            for period in periods:
                if outcome["failures"][period]:
                    for plusargs, problem in outcome["failures"][period]:
                        handle.write(f"{name} {period} killed '{plusargs}' {problem}\n")
                else:
                    handle.write(f"{name} {period} survived\n")
    log(f"{len(killed)} killed at every period, {len(partial)} killed at some, {len(survived)} survived, "
        f"{len(broken)} failed to build, of {len(jobs)}")
    for name in survived:
        log(f"survivor: {name}")
    for name in partial:
        missed = [str(period) for period in periods if not results[name]["failures"][period]]
        log(f"FAIL: {name} survives at {', '.join(missed)} ns")
    if broken:
        log("FAIL: a mutant did not build")
        return 1
    if partial:
        log("FAIL: a mutant that one period lets through needs a better test")
        return 1
    # A survivor passes only as proved equivalent by a proof that the caller ran before
    proved = [name for name in survived if name.split("_", 1)[0] in args.proved]
    unproved = [name for name in survived if name not in proved]
    for name in proved:
        log(f"{name}: survives the bench and is proved equivalent at the ports ({args.proof})")
    stale = [number for number in args.proved if not any(name.split("_", 1)[0] == number for name in survived)]
    if stale:
        log(f"FAIL: mutants {', '.join(stale)} are listed as proved but did not survive, so the list is stale")
        return 1
    if unproved:
        log("FAIL: survivors need a better test or a proof")
        return 1
    log("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
