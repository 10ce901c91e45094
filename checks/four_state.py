#!/usr/bin/env python3
# Four-state simulation after reset
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import runner  # noqa: E402
import sim_cells  # noqa: E402

NAME = "four_state"


def fail(reason):
    print(f"CHECK {NAME} FAIL: {reason}")
    sys.exit(1)


def run(command, timeout, log_path):
    result = runner.run(command, log_path, timeout, echo=f"{NAME}:")
    if result.timed_out:
        fail(f"{command[0]} timed out after {timeout} s")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="designs/cuero_rdo.json")
    parser.add_argument("--top-netlist", default="build/cuero_rdo/synth.v")
    parser.add_argument("--lane-netlist", default="build/rdo_lane_be/results/asap7/rdo_lane/base/1_2_yosys.v")
    parser.add_argument("--memory-model", default="checks/fakeram_256x64.v")
    parser.add_argument("--bench", default="checks/four_state_tb.sv")
    parser.add_argument("--work", default="build/checks/four_state")
    parser.add_argument("--cycles", type=int, default=400)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            fail(f"{tool} is not on PATH")
    version = subprocess.run(["iverilog", "-V"], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                             text=True).stdout.splitlines()[0]
    print(f"{NAME}: {version}")
    os.makedirs(args.work, exist_ok=True)

    try:
        sim_cells.check_memory_model(args.memory_model)
        for path in (args.design, args.bench):
            sim_cells.read_text(path)
        rtl = json.load(open(args.design))["files"]
        for path in rtl:
            sim_cells.read_text(path)
    except sim_cells.CheckError as error:
        fail(str(error))

    # Try the RTL first, since it is what the bench is meant to judge
    cells = os.path.join(args.work, "cells.v")
    try:
        sim_cells.write_library(cells, [])
    except sim_cells.CheckError as error:
        fail(str(error))
    image = os.path.join(args.work, "four_state.vvp")
    compiled = run(["iverilog", "-g2012", "-DFOUR_STATE_RTL", "-s", "four_state_tb", "-o", image,
                    args.bench, args.memory_model, cells] + rtl, 1800, os.path.join(args.work, "rtl_compile.log"))
    source = "RTL"
    if compiled.returncode != 0:
        errors = [line for line in compiled.stdout.splitlines()
                  if re.search(r"error|sorry", line) and not line.startswith(cells)]
        print(f"{NAME}: Icarus cannot parse the RTL ({len(errors)} messages), first:")
        for line in errors[:6]:
            print(f"  {line}")
        print(f"{NAME}: using the synthesized netlists with the platform's cell models instead")

        # Fall back to the synthesized netlists
        source = f"netlists {args.top_netlist} and {args.lane_netlist}"
        try:
            sim_cells.write_library(cells, [args.top_netlist, args.lane_netlist])
        except sim_cells.CheckError as error:
            fail(str(error))
        compiled = run(["iverilog", "-g2012", "-s", "four_state_tb", "-o", image, args.bench, args.memory_model,
                        cells, args.top_netlist, args.lane_netlist], args.timeout,
                       os.path.join(args.work, "netlist_compile.log"))
        if compiled.returncode != 0:
            errors = [line for line in compiled.stdout.splitlines() if re.search(r"error", line)]
            fail(f"iverilog stopped on the netlists: {errors[:3]}")

    # Simulate and read the bench's summary
    print(f"{NAME}: simulating the {source}", flush=True)
    simulated = run(["vvp", "-n", image, f"+cycles={args.cycles}"], args.timeout,
                    os.path.join(args.work, "simulate.log"))
    if simulated.returncode != 0:
        fail(f"vvp exited with {simulated.returncode}")
    summary = re.search(r"^four_state: (\d+) samples, (\d+) unknown$", simulated.stdout, re.M)
    if not summary:
        fail("the simulation ended without its summary line")
    samples, unknowns = int(summary.group(1)), int(summary.group(2))
    if samples == 0:
        fail("no output was sampled")
    if unknowns:
        names = re.findall(r"^four_state: (.+) unknown in \d+ of", simulated.stdout, re.M)
        fail(f"{unknowns} of {samples} samples unknown within {args.cycles} cycles after reset, in "
             f"{', '.join(names[:4])}{' and more' if len(names) > 4 else ''} ({source})")
    print(f"CHECK {NAME} PASS")


if __name__ == "__main__":
    main()
