#!/usr/bin/env python3
# Scan shift simulation of the stitched netlists
import argparse
import glob
import os
import random
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import runner  # noqa: E402
import sim_cells  # noqa: E402

NAME = "scan_shift"
ESCAPED = re.compile(r"\\\S+")
CONSTANT = re.compile(r"\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+")
PLAIN = re.compile(r"[A-Za-z_][\w$]*")
SCAN_PINS = {"SI", "SE", "CLK"}
ICG_MODEL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "icg_model.v")
LIBERTY_FILES = ["asap7sc7p5t_SEQ_RVT_TT_nldm_2*.lib*", "asap7sc7p5t_INVBUF_RVT_TT_nldm_2*.lib*",
                 "asap7sc7p5t_SIMPLE_RVT_TT_nldm_2*.lib*", "asap7sc7p5t_AO_RVT_TT_nldm_2*.lib*",
                 "asap7sc7p5t_OA_RVT_TT_nldm_2*.lib*"]


def fail(reason):
    print(f"CHECK {NAME} FAIL: {reason}")
    sys.exit(1)


def base_names(expression):
    # Net names in a connection, without bit selects or constants
    names = [token.rstrip() for token in ESCAPED.findall(expression)]
    rest = ESCAPED.sub(" ", expression)
    rest = CONSTANT.sub(" ", rest)
    rest = re.sub(r"\[[^\]]*\]", " ", rest)
    names.extend(PLAIN.findall(rest))
    return names


def clean(name):
    # Instance names as the flow's lists write them
    return name.lstrip("\\").replace("\\", "").strip()


class Module:
    def __init__(self, name, header):
        self.name = name
        self.header = header
        self.declarations = []
        self.ports = {}
        self.assigns = []
        self.instances = []


def parse_netlist(text):
    # Split a structural netlist into modules, declarations, assigns and instances
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        name = match.group(1).lstrip("\\")
        statements = match.group(2).split(";")
        module = Module(name, f"module {match.group(1)} {statements[0].strip()};")
        for statement in statements[1:]:
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout", "wire", "reg", "tri"):
                module.declarations.append(statement)
                if keyword in ("input", "output", "inout"):
                    for port in base_names(re.sub(r"^\w+\s*(\[[^\]]*\])?", "", statement)):
                        module.ports[port] = keyword
                continue
            if keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                module.assigns.append((statement, base_names(left), base_names(right)))
                continue
            instance = re.match(r"(\\\S+|\w+)\s*(?:#\s*\(.*?\)\s*)?(\\\S+\s|\w+)\s*\((.*)\)\s*$", statement, re.S)
            if not instance:
                raise sim_cells.CheckError(f"cannot parse a statement of {name}: {statement[:80]}")
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", instance.group(3)):
                pins[pin.group(1)] = pin.group(2)
            module.instances.append((instance.group(1).lstrip("\\"), instance.group(2).strip(), pins, statement))
        modules[name] = module
    return modules


def cell_outputs(library_text):
    # Output pins of every cell model
    outputs = {}
    for match in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", library_text, re.S | re.M):
        outputs[match.group(1)] = set(re.findall(r"\boutput\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", match.group(2)))
    return outputs


def prune(module, outputs, roots):
    # Keep what can reach the roots in shift: a scan flop through SI, SE and
    # CLK only, every other cell through all of its inputs
    drivers = {}
    for index, (master, _, pins, _) in enumerate(module.instances):
        for pin, expression in pins.items():
            if pin in outputs.get(master, ()):
                for net in base_names(expression):
                    drivers.setdefault(net, []).append(("cell", index))
    for index, (_, left, _) in enumerate(module.assigns):
        for net in left:
            drivers.setdefault(net, []).append(("assign", index))

    kept_cells, kept_assigns = set(), set()
    seen, work = set(), list(roots)
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        for kind, index in drivers.get(net, ()):
            if kind == "assign":
                if index not in kept_assigns:
                    kept_assigns.add(index)
                    work.extend(module.assigns[index][2])
                continue
            if index in kept_cells:
                continue
            kept_cells.add(index)
            master, _, pins, _ = module.instances[index]
            for pin, expression in pins.items():
                if pin in outputs.get(master, ()):
                    continue
                if master.startswith("SDF") and pin not in SCAN_PINS:
                    continue
                work.extend(base_names(expression))

    lines = [module.header]
    # An escaped name ends at white space, so every statement keeps one before its semicolon.
    lines.extend(f"  {declaration} ;" for declaration in module.declarations)
    lines.extend(f"  {module.assigns[index][0]} ;" for index in sorted(kept_assigns))
    lines.extend(f"  {module.instances[index][3]} ;" for index in sorted(kept_cells))
    lines.append("endmodule\n")
    return "\n".join(lines), len(kept_cells)


def read_chains(path, netlist_instances):
    # Chain lists as the stitcher writes them, "<chain> <position> <instance>"
    # a line, or "<chain> <instance>" in shift order
    entries = {}
    for line in sim_cells.read_text(path).splitlines():
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) == 3 and fields[0].isdigit() and fields[1].isdigit():
            chain, position, name = int(fields[0]), int(fields[1]), fields[2]
        elif len(fields) == 2 and fields[0].isdigit():
            chain, name = int(fields[0]), fields[1]
            position = len(entries.get(chain, []))
        else:
            raise sim_cells.CheckError(f"cannot read the chain list line '{line.strip()}' in {path}")
        entries.setdefault(chain, []).append((position, clean(name)))
    if not entries:
        raise sim_cells.CheckError(f"the chain list {path} is empty")
    chains = {}
    for chain, members in entries.items():
        positions = sorted(position for position, _ in members)
        if positions != list(range(len(members))):
            raise sim_cells.CheckError(f"chain {chain} of {path} has gaps or repeats in its positions")
        chains[chain] = [name for _, name in sorted(members)]
    missing = [name for members in chains.values() for name in members if name not in netlist_instances]
    if missing:
        raise sim_cells.CheckError(f"{len(missing)} listed instances of {path} are not in the netlist, "
                                   f"first {missing[:3]}")
    return chains


def liberty_library(out_path, netlists, work):
    # Cell models from the kit's RVT Liberty through Yosys, renamed for LVT
    # and SLVT, whose functions are the same, and the clock gates from the
    # project's own model, because read_liberty leaves them out
    os.makedirs(work, exist_ok=True)
    sources = []
    for pattern in LIBERTY_FILES:
        found = sorted(glob.glob(os.path.join(sim_cells.PLATFORM, "lib", "NLDM", pattern)))
        if not found:
            raise sim_cells.CheckError(f"no Liberty file {pattern} in the platform")
        copy = os.path.join(work, os.path.basename(found[0]).replace(".gz", ""))
        with open(copy, "w") as handle:
            handle.write(sim_cells.read_text(found[0]))
        sources.append(copy)
    converted = os.path.join(work, "liberty_cells.v")
    yosys = run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {' '.join(sources)}; "
                 f"write_verilog -noattr {converted}"], 900, os.path.join(work, "yosys.log"))
    if yosys.returncode != 0:
        raise sim_cells.CheckError("Yosys could not read the Liberty files")
    blocks = re.findall(r"^(module\s+(\w+)\s*\(.*?^endmodule\n)", sim_cells.read_text(converted), re.S | re.M)

    gates = set()
    for source in sources:
        for cell in re.finditer(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", sim_cells.read_text(source)):
            if "clock_gating_integrated_cell" in cell.group(2):
                gates.add(cell.group(1))
    gate_model = sim_cells.read_text(ICG_MODEL)
    gate_model = gate_model[gate_model.index("module"):]
    blocks += [(gate_model.replace("ICG_MODEL", name, 1), name) for name in sorted(gates)]

    lines = ["// Generated by checks/scan_shift.py from the platform's RVT Liberty and checks/icg_model.v\n"]
    defined = set()
    for text, name in blocks:
        if not name.endswith("_ASAP7_75t_R"):
            continue
        for flavor in sim_cells.FLAVORS:
            twin = name[: -len("R")] + flavor
            lines.append(text.replace(name, twin, 1))
            defined.add(twin)
    used = set()
    for path in netlists:
        used.update(sim_cells.CELL_NAME.findall(sim_cells.read_text(path)))
    for name in sorted(used - defined):
        if sim_cells.PHYSICAL.match(name):
            lines.append(f"module {name};\nendmodule\n")
            defined.add(name)
    missing = sorted(used - defined)
    if missing:
        raise sim_cells.CheckError(f"{len(missing)} cells have no model, first {missing[:5]}")
    with open(out_path, "w") as handle:
        handle.write("".join(lines))
    print(f"cell models: {len(used)} cells used, {len(defined)} models from Liberty written to {out_path}")


def run(command, timeout, log_path):
    result = runner.run(command, log_path, timeout, echo=f"{NAME}:")
    if result.timed_out:
        fail(f"{command[0]} timed out after {timeout} s")
    return result


def judge(level, chains, lengths, patterns, samples):
    # The pattern must come out after exactly the chain's length, in one polarity
    misses = []
    for chain in chains:
        expected = lengths[chain]
        sent = [row[chain] for row in patterns]
        seen = [row[chain] for row in samples]
        found = None
        for delay in [expected] + list(range(1, len(sent) - 64)):
            window = range(0, len(sent) - delay)
            same = all(seen[k + delay] == sent[k] for k in window)
            inverted = all(seen[k + delay] not in "xz" and seen[k + delay] != sent[k] for k in window)
            if same or inverted:
                found = (delay, "inverted" if inverted else "as sent")
                break
        unknown = sum(1 for bit in seen[expected:] if bit in "xz")
        if found and found[0] == expected:
            print(f"{NAME}: {level} chain {chain}: {expected} flops, pattern out after {expected} cycles, "
                  f"{found[1]}")
        elif found:
            print(f"{NAME}: {level} chain {chain}: {expected} flops listed, but the pattern comes out after "
                  f"{found[0]} cycles")
            misses.append(f"{level} chain {chain} shifts {found[0]} for {expected} flops")
        else:
            print(f"{NAME}: {level} chain {chain}: {expected} flops listed, the pattern never reaches scan_out "
                  f"({unknown} unknown samples)")
            misses.append(f"{level} chain {chain} does not shift")
    return misses


def simulate(level, args, netlists, chain_lists, chain_count, top):
    # Prune each netlist to its shift cone, then shift a random pattern
    work = os.path.join(args.work, level)
    os.makedirs(work, exist_ok=True)
    cells = os.path.join(work, "cells.v")
    if args.simulator == "verilator":
        liberty_library(cells, netlists, os.path.join(args.work, "liberty"))
    else:
        sim_cells.write_library(cells, netlists)
    outputs = cell_outputs(sim_cells.read_text(cells))
    outputs.update(cell_outputs(sim_cells.read_text(args.memory_model).replace("output reg", "output")))

    modules = {}
    for path in netlists:
        modules.update(parse_netlist(sim_cells.read_text(path)))
    for name, module in modules.items():
        outputs[name] = {port for port, direction in module.ports.items() if direction == "output"}
    pruned_files = []
    for name, module in modules.items():
        if "scan_out" not in module.ports:
            text, kept = prune(module, outputs, list(module.ports))
        else:
            text, kept = prune(module, outputs, ["scan_out"])
        path = os.path.join(work, f"{name}_shift.v")
        with open(path, "w") as handle:
            handle.write(f"// Generated by checks/scan_shift.py: the shift cone of {name}\n{text}")
        pruned_files.append(path)
        print(f"{NAME}: {name}: {kept} of {len(module.instances)} cells reach scan_out in shift")

    # Take the expected lengths from the chain lists, a lane instance standing for its own chain
    lane_chains = None
    lane_instances = set()
    if "rdo_lane" in modules:
        lane_instances = {clean(instance[1]) for instance in modules["rdo_lane"].instances}
        lane_chains = read_chains(chain_lists[0], lane_instances)
    lengths = {}
    if top:
        # Chains 0 to 3 run through the lanes in series, so where the top's
        # list leaves them out, each lane adds its own chain's length.
        top_instances = {clean(instance[1]) for instance in modules["cuero_rdo"].instances}
        lanes = {clean(instance[1]) for instance in modules["cuero_rdo"].instances if instance[0] == "rdo_lane"}
        top_chains = read_chains(chain_lists[1], top_instances)
        for chain, members in top_chains.items():
            lengths[chain] = sum(len(lane_chains.get(chain, [])) if member in lanes else 1 for member in members)
        for chain in sorted(lane_chains):
            if chain not in top_chains:
                lengths[chain] = len(lanes) * len(lane_chains[chain])
                print(f"{NAME}: cuero_rdo chain {chain}: through the {len(lanes)} lanes in series")
    else:
        lengths = {chain: len(members) for chain, members in lane_chains.items()}
    if sorted(lengths) != list(range(chain_count)):
        raise sim_cells.CheckError(f"the chain lists give chains {sorted(lengths)}, not 0 to {chain_count - 1}")
    print(f"{NAME}: {level} chain lengths from the lists: {[lengths[chain] for chain in range(chain_count)]}")

    cycles = max(lengths.values()) + 256
    generator = random.Random(7)
    patterns = ["".join(generator.choice("01") for _ in range(chain_count)) for _ in range(cycles)]
    pattern_path = os.path.join(work, "pattern.mem")
    with open(pattern_path, "w") as handle:
        handle.write("\n".join(patterns) + "\n")

    defines = [f"-DSCAN_CHAINS={chain_count}"] + (["-DSCAN_TOP"] if top else [])
    sources = [args.bench, args.memory_model, cells, *pruned_files]
    if args.simulator == "verilator":
        build = os.path.join(work, "obj")
        compiled = run(["verilator", "--binary", "--timing", "-j", str(args.threads), "-Wno-fatal", "-Wno-lint",
                        "-Wno-style", "--top-module", "scan_shift_tb", *defines, "-Mdir", build, *sources],
                       args.timeout, os.path.join(work, "compile.log"))
        command = [os.path.join(build, "Vscan_shift_tb")]
    else:
        image = os.path.join(work, "shift.vvp")
        compiled = run(["iverilog", "-g2012", *defines, "-s", "scan_shift_tb", "-o", image, *sources],
                       args.timeout, os.path.join(work, "compile.log"))
        command = ["vvp", "-n", image]
    if compiled.returncode != 0:
        errors = [line for line in compiled.stdout.splitlines() if "rror" in line]
        raise sim_cells.CheckError(f"{args.simulator} stopped on the {level} netlist: {errors[:3]}")
    result_path = os.path.join(work, "scan_out.txt")
    plusargs = [f"+pattern={pattern_path}", f"+result={result_path}", f"+cycles={cycles}"]
    if args.controls:
        plusargs.append(f"+controls={args.controls}")
    simulated = run(command + plusargs, args.timeout, os.path.join(work, "simulate.log"))

    # A test control that changes too soon spoils the shift, so it is reported first
    errors = [line[len("scan_shift: ERROR "):] for line in simulated.stdout.splitlines()
              if line.startswith("scan_shift: ERROR ")]
    if errors:
        raise sim_cells.CheckError(f"the {level} bench reports {len(errors)} errors, first: {errors[0]}")
    if simulated.returncode != 0 or "scan_shift: done" not in simulated.stdout:
        raise sim_cells.CheckError(f"the {level} simulation did not finish (vvp status {simulated.returncode})")
    samples = [line.strip().lower() for line in sim_cells.read_text(result_path).splitlines() if line.strip()]
    if len(samples) != cycles or any(len(row) != chain_count for row in samples):
        raise sim_cells.CheckError(f"the {level} simulation wrote {len(samples)} samples for {cycles} cycles")

    # Reverse the rows, since Verilog prints chain 0 last
    patterns = [row[::-1] for row in patterns]
    samples = [row[::-1] for row in samples]
    return judge(level, range(chain_count), lengths, patterns, samples)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--lane-chains", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-chains")
    parser.add_argument("--memory-model", default="checks/fakeram_256x64.v")
    parser.add_argument("--bench", default="checks/scan_shift_tb.sv")
    parser.add_argument("--controls", help="changes of scan_en and test_mode, a line '<ns> <scan_en> <test_mode>'")
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()

    tools = ("verilator", "yosys") if args.simulator == "verilator" else ("iverilog", "vvp")
    for tool in tools:
        if not shutil.which(tool):
            fail(f"{tool} is not on PATH")
    print(f"{NAME}: simulating with {args.simulator}")
    misses = []
    try:
        for path in (args.lane_netlist, args.lane_chains, args.top_netlist, args.top_chains, args.bench, args.controls):
            if path:
                sim_cells.read_text(path)
        sim_cells.check_memory_model(args.memory_model)
        misses += simulate("rdo_lane", args, [args.lane_netlist], [args.lane_chains], 4, False)
        if args.top_netlist or args.top_chains:
            if not (args.top_netlist and args.top_chains):
                raise sim_cells.CheckError("the top needs both its netlist and its chain list")
            misses += simulate("cuero_rdo", args, [args.top_netlist, args.lane_netlist],
                               [args.lane_chains, args.top_chains], 6, True)
        else:
            print(f"{NAME}: note: no top netlist given, the lane alone was shifted")
            misses.append("the top was not shifted")
    except sim_cells.CheckError as error:
        fail(str(error))
    if misses:
        fail(", ".join(misses))
    print(f"CHECK {NAME} PASS")


if __name__ == "__main__":
    main()
