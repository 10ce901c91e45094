#!/usr/bin/env python3
# Testbench on a bad input
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

NAME = "bench"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CONFIG = "signoff/cuero_rdo.toml"
DESIGN = "designs/cuero_rdo.json"

# Lane 0's pin register of grp_level bit 12 (level 1, bit 0) stands for the
# head of chain 0, with its scan select inverted. The fault is planted in
# lane 0 alone, because only lane 0 takes the scan_in port. The other lanes
# take their neighbour's scan_out, which the RTL ties to 0.
PLANTS = {
    "scan_head": ("rtl/rdo_lane.sv",
                  "    grp_level_q <= grp_level;\n",
                  "    grp_level_q <= grp_level;\n"
                  "    if (!scan_en && cfg_lane == 3'd0)\n"
                  "      grp_level_q[12] <= scan_in[0];\n"),
    # The engine choice takes an engine without the head's round even when
    # it is open or has no input slot free.
    "engine_choice": ("rtl/rdo_dispatch.sv",
                      "    eligible = engine_exists & ~engine_open & credit_available & ~engine_holds[head_round];\n",
                      "    eligible = engine_exists & ~engine_open & credit_available | ~engine_holds[head_round];\n"),
}


def fail(reason):
    print(f"CHECK {NAME} FAIL: {reason}", flush=True)
    sys.exit(1)


def copy_project(target):
    # Copy the working tree, without builds or history
    if os.path.exists(target):
        shutil.rmtree(target)
    shutil.copytree(ROOT, target, ignore=shutil.ignore_patterns(".git", "build", "__pycache__"))
    print(f"{NAME}: copied the project to {target}", flush=True)


def plant(project, fault):
    # Patch the copy's RTL, and stop if the anchor is not there exactly once
    path, anchor, replacement = PLANTS[fault]
    source = os.path.join(project, path)
    with open(source) as handle:
        text = handle.read()
    if text.count(anchor) != 1:
        fail(f"cannot plant {fault}: the anchor in {path} is found {text.count(anchor)} times, not once")
    with open(source, "w") as handle:
        handle.write(text.replace(anchor, replacement))
    print(f"{NAME}: planted {fault} in {path} of the copy", flush=True)


def model_cycle(project, target, move=0):
    # Read one transfer's cycle from the copy's case file, and move it by the given cycles
    test, kind, index = target.split(":")
    path = os.path.join(project, "tests", "cases", f"{test}.txt")
    with open(path) as handle:
        lines = handle.read().split("\n")
    prefix = f"S {kind} {index} "
    found = [number for number, line in enumerate(lines) if line.startswith(prefix)]
    if len(found) != 1:
        fail(f"cannot find {target}: {len(found)} lines of tests/cases/{test}.txt start with '{prefix}'")
    cycle = int(lines[found[0]][len(prefix):])
    if move:
        lines[found[0]] = f"{prefix}{cycle + move}"
        with open(path, "w") as handle:
            handle.write("\n".join(lines))
        print(f"{NAME}: {kind} transfer {index} of {test} moved from cycle {cycle} to {cycle + move} in the copy",
              flush=True)
    return test, kind, index, cycle


def move_pin(project, target):
    # Move one pinned distance of the copy's case file by a cycle
    test, number = target.split(":")
    path = os.path.join(project, "tests", "cases", f"{test}.txt")
    with open(path) as handle:
        lines = handle.read().split("\n")
    found = [index for index, line in enumerate(lines) if line.startswith("B ")]
    if int(number) >= len(found):
        fail(f"cannot find pin {number}: tests/cases/{test}.txt has {len(found)} pin lines")
    words = lines[found[int(number)]].split()
    words[3] = str(int(words[3]) + 1)
    lines[found[int(number)]] = " ".join(words)
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{NAME}: pin {number} of {test} moved to '{lines[found[int(number)]]}' in the copy", flush=True)
    return test


def list_miss(project, test, kind, index, model, rtl, reason):
    # Add a miss to the copy's list
    path = os.path.join(project, "tests", "cases", "cycle_misses.txt")
    with open(path, "a") as handle:
        handle.write(f"{test} {kind} {index} {model} {rtl} {reason}\n")
    print(f"{NAME}: listed {kind} transfer {index} of {test} with model cycle {model} and RTL cycle {rtl}",
          flush=True)


def set_tests(project, tests):
    # Give the copy's bench the named runs alone
    path = os.path.join(project, DESIGN)
    with open(path) as handle:
        design = json.load(handle)
    design["bench"]["plusargs"] = [f"+test={test}" for test in tests]
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
    print(f"{NAME}: the copy's bench runs {', '.join(tests)}", flush=True)


def first_error(log_path):
    # First error line of a run's log, or its last line
    try:
        with open(log_path, errors="replace") as handle:
            lines = [line.strip() for line in handle if line.strip()]
    except OSError:
        return "no log"
    errors = [line for line in lines if line.startswith("ERROR") or "BENCH FAIL" in line]
    return errors[0] if errors else (lines[-1] if lines else "empty log")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--plant", choices=sorted(PLANTS))
    parser.add_argument("--test", action="append", default=[])
    parser.add_argument("--shift", help="TEST:KIND:INDEX, a transfer whose model cycle moves one cycle later")
    parser.add_argument("--list-shifted", action="store_true", help="list the shifted transfer as a miss")
    parser.add_argument("--stale-miss", help="TEST:KIND:INDEX, listed as a miss one cycle after the model's")
    parser.add_argument("--pin", help="TEST:NUMBER, a pin line whose distance moves one cycle longer")
    parser.add_argument("--cores", type=int, default=int(os.environ.get("BENCH_CORES", "3")))
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    if not shutil.which("signoff"):
        fail("signoff is not on PATH")
    if not args.plant and not args.test and not args.shift and not args.stale_miss and not args.pin:
        fail("nothing to run: give --plant, --shift, --stale-miss, --pin or --test")
    work = os.path.abspath(args.work)
    project = os.path.join(work, "project")
    out = os.path.join(work, "signoff")
    copy_project(project)
    if args.plant:
        plant(project, args.plant)
    if args.shift:
        test, kind, index, cycle = model_cycle(project, args.shift, 1)
        args.test.append(test)
        if args.list_shifted:
            list_miss(project, test, kind, index, cycle + 1, cycle, "shifted in the copy to test the list")
    if args.stale_miss:
        test, kind, index, cycle = model_cycle(project, args.stale_miss)
        args.test.append(test)
        list_miss(project, test, kind, index, cycle, cycle + 1, "listed in the copy but never seen")
    if args.pin:
        args.test.append(move_pin(project, args.pin))
    if args.test:
        set_tests(project, args.test)

    # Run the bench check on the copy
    command = ["signoff", "run", CONFIG, "--only", "bench", "-j", str(args.cores), "--out", out]
    print(f"{NAME}: running {' '.join(command)} in the copy", flush=True)
    try:
        result = subprocess.run(command, cwd=project, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"signoff timed out after {args.timeout} s")
    with open(os.path.join(work, "signoff.log"), "w") as handle:
        handle.write(result.stdout)
    print(result.stdout, end="", flush=True)

    # Read the verdict of every run
    report_path = os.path.join(out, "report.json")
    if not os.path.exists(report_path):
        fail(f"signoff wrote no report (status {result.returncode})")
    with open(report_path) as handle:
        check = json.load(handle)["checks"].get("bench")
    if not check or check.get("status") not in ("pass", "fail"):
        fail(f"the bench check did not run: {check.get('status') if check else 'missing'}")
    runs = [item for item in check["items"] if item["name"].startswith("run/")]
    if not runs:
        fail(f"the bench check reports no run: {[item['text'] for item in check['items']][:3]}")
    failed = []
    for item in runs:
        run = item["name"][len("run/"):]
        if item["status"] == "pass":
            print(f"{NAME}: {run} passed", flush=True)
            continue
        error = first_error(os.path.join(out, "bench", f"run.{run}.log"))
        print(f"{NAME}: {run} failed: {error}", flush=True)
        failed.append((run, error))
    others = [item for item in check["items"] if not item["name"].startswith("run/") and item["status"] != "pass"]
    for item in others:
        print(f"{NAME}: {item['name']}: {item['text']}", flush=True)
    if failed:
        run, error = failed[0]
        error = re.sub(r"\s+", " ", error)
        fail(f"{len(failed)} of {len(runs)} runs failed, first {run}: {error}")
    if others:
        fail(f"{others[0]['name']}: {others[0]['text']}")
    print(f"CHECK {NAME} PASS", flush=True)


if __name__ == "__main__":
    main()
