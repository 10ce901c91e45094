#!/usr/bin/env python3
# Flat timing across the top and its lanes
import argparse
import glob
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import runner  # noqa: E402

NAME = "flat_timing"
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIBRARIES = {
    "slow": sorted(glob.glob(os.path.join(PLATFORM, "lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*"))),
    "fast": sorted(path for path in glob.glob(os.path.join(PLATFORM, "lib/NLDM/asap7sc7p5t_*VT_FF_nldm_2*.lib*"))
                   if not path.endswith("_250407.lib.gz")),
}
MEMORY_LIBRARY = os.path.join(PLATFORM, "lib/NLDM/fakeram_256x64.lib")
RESULT = re.compile(r"^flat_timing: result (\w+) (\w+) setup_wns_ps (\S+) setup_tns_ps (\S+) "
                    r"hold_wns_ps (\S+) hold_tns_ps (\S+)$", re.M)
CROSSING = re.compile(r"^flat_timing: crossing (\w+) (\w+) (max|min) slack_ps (\S+) from (\S+) to (\S+)$", re.M)


def fail(reason):
    print(f"CHECK {NAME} FAIL: {reason}")
    sys.exit(1)


def run(command, environment, timeout, log_path):
    result = runner.run(command, log_path, timeout, echo=f"{NAME}:", environment=environment)
    if result.timed_out:
        fail(f"{command[0]} timed out after {timeout} s ({log_path})")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's final netlist, or a database to write it from")
    parser.add_argument("--top-spef", required=True, help="the top's SPEF, or 'none' before it is routed")
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--lane-spef", required=True)
    parser.add_argument("--mode", action="append", default=[], help="NAME=SDC, once for each mode")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--work", default="build/checks/flat_timing")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--clocks", choices=["propagated", "lanes"], default="propagated",
                        help="lanes: the top's clocks ideal, propagated from the lane clock pins")
    args = parser.parse_args()

    modes = dict(mode.split("=", 1) for mode in args.mode) or {
        "func": "flow/top/cuero_rdo.sdc", "shift": "flow/top/cuero_rdo_shift.sdc"}
    for tool in ("sta", "openroad"):
        if not shutil.which(tool):
            fail(f"{tool} is not on PATH")
    inputs = [args.top, args.lane_netlist, args.lane_spef, MEMORY_LIBRARY, *modes.values()]
    if args.top_spef != "none":
        inputs.append(args.top_spef)
    for path in inputs:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    for corner in args.corners.split():
        if not LIBRARIES.get(corner):
            fail(f"no Liberty files of the {corner} corner under {PLATFORM}")
    os.makedirs(args.work, exist_ok=True)

    # Write the top's netlist from its database, without physical cells
    top_netlist = args.top
    if args.top.endswith(".odb"):
        top_netlist = os.path.join(args.work, "cuero_rdo.v")
        written = run(["openroad", "-no_init", "-threads", str(args.threads), "-exit", "checks/write_netlist.tcl"],
                      {"NETLIST_ODB": args.top, "NETLIST_OUT": top_netlist}, 900,
                      os.path.join(args.work, "write_netlist.log"))
        if written.returncode != 0 or not os.path.isfile(top_netlist):
            fail(f"could not write the top's netlist from {args.top}")
        print(f"{NAME}: top netlist written from {args.top}")

    # Run one session for each mode and corner
    results, crossings, notes, misses_annotation = [], [], [], []
    for mode, sdc in modes.items():
        for corner in args.corners.split():
            environment = {
                "FLAT_MODE": mode, "FLAT_CORNER": corner, "FLAT_SDC": sdc,
                "FLAT_LIBS": " ".join(LIBRARIES[corner] + [MEMORY_LIBRARY]),
                "FLAT_TOP_NETLIST": top_netlist, "FLAT_TOP_SPEF": args.top_spef,
                "FLAT_LANE_NETLIST": args.lane_netlist, "FLAT_LANE_SPEF": args.lane_spef,
                "FLAT_CLOCKS": args.clocks,
            }
            log_path = os.path.join(args.work, f"{mode}_{corner}.log")
            session = run(["sta", "-no_init", "-threads", str(args.threads), "-exit", "checks/flat_timing.tcl"],
                          environment, args.timeout, log_path)
            errors = [line for line in session.stdout.splitlines() if re.match(r"^(Error|\[ERROR)", line)]
            found = RESULT.findall(session.stdout)
            if session.returncode != 0 or errors or not found or f"session {mode} {corner} done" not in session.stdout:
                fail(f"the {mode} {corner} session did not finish ({errors[:1] or session.returncode}, {log_path})")
            results.extend(found)
            crossings.extend(CROSSING.findall(session.stdout))
            for line in session.stdout.splitlines():
                if line.startswith(f"{NAME}: note:") and line not in notes:
                    notes.append(line)
            annotation = re.search(r"Found (\d+) unannotated drivers.*?Found (\d+) partially unannotated",
                                   session.stdout, re.S)
            if not annotation:
                fail(f"the {mode} {corner} session printed no annotation counts ({log_path})")
            unannotated = int(annotation.group(1)) + int(annotation.group(2))
            print(f"{NAME}: {mode} {corner} done, {unannotated} drivers not or only partly annotated")
            if unannotated and args.top_spef != "none":
                misses_annotation.append(f"{unannotated} drivers not fully annotated in {mode} {corner}")

    # Print the table of the sessions
    print(f"{NAME}: {'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} {'hold TNS':>12}  (ps)")
    misses = list(misses_annotation)
    for mode, corner, setup_wns, setup_tns, hold_wns, hold_tns in results:
        print(f"{NAME}: {mode:6} {corner:6} {setup_wns:>10} {setup_tns:>12} {hold_wns:>10} {hold_tns:>12}")
        for kind, slack in (("setup", setup_wns), ("hold", hold_wns)):
            if float(slack) < 0:
                misses.append(f"{kind} {slack} ps in {mode} {corner}")
    for mode, corner, delay, slack, start, end in crossings:
        kind = "setup" if delay == "max" else "hold"
        print(f"{NAME}: worst lane crossing, {kind} {mode} {corner}: {slack} ps from {start} to {end}")
    for note in notes:
        print(note)

    if args.top_spef == "none":
        misses.append("no SPEF of the top was read")
    if args.clocks != "propagated":
        misses.append("the top's clocks were ideal")
    if misses:
        fail(", ".join(misses))
    print(f"CHECK {NAME} PASS")


if __name__ == "__main__":
    main()
