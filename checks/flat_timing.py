#!/usr/bin/env python3
# Flat timing across the top and its lanes
import argparse
import glob
import os
import re
import shutil
import sys
import tomllib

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
WORST = re.compile(r"^flat_timing: worst (\w+) (\w+) (max|min) slack_ps (\S+) from (\S+) to (\S+)$", re.M)
ANNOTATION = re.compile(r"^flat_timing: annotation (\w+) (\w+) no_net (\d+) no_load (\d+) unread_input (\d+) "
                        r"unannotated (\d+) partial_crossing (\d+) partial_within (\d+)$", re.M)
CLASSES = ("no_net", "no_load", "unread_input", "unannotated", "partial_crossing", "partial_within")
LANE_INPUTS = re.compile(r"^flat_timing: lane_inputs (\w+) (\w+) earliest_ps (\S+) at (\S+) from (\S+)$", re.M)
LACKING = re.compile(r"^flat_timing: lacking (\w+) (\w+) (\w+) (\S+)$", re.M)
LANE_MODULE = "rdo_lane"
SPEF_HEADER = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT")
NODE_OFFSET = 10_000_000


def fail(reason):
    print(f"CHECK {NAME} FAIL: {reason}")
    sys.exit(1)


class SpefNames:
    def __init__(self):
        self.header = {}
        self.names = {}
        self.in_map = False

    def take(self, line):
        words = line.split()
        if not words or words[0].startswith("//"):
            return
        if words[0] in SPEF_HEADER:
            self.header[words[0]] = " ".join(words[1:])
        elif words[0] == "*NAME_MAP":
            self.in_map = True
        elif self.in_map and len(words) == 2 and words[0][1:].isdigit():
            self.names[words[0]] = words[1]
        else:
            self.in_map = False

    def name(self, token):
        return self.names.get(token, token)


def plain(name):
    return name.replace("\\", "")


def spef_blocks(path):
    # Yield each line outside the nets, and each *D_NET section whole
    with open(path, errors="replace") as stream:
        section = None
        for line in stream:
            if section is not None:
                section.append(line)
                if line.startswith("*END"):
                    yield section
                    section = None
            elif line.startswith("*D_NET"):
                section = [line]
            else:
                yield line
    if section is not None:
        fail(f"{path} ends inside the net {section[0].split()[1]}")


def parse_net(section, path):
    words = section[0].split()
    if len(words) != 3:
        fail(f"unparsed line in {path}: {section[0].strip()}")
    parts = {"*CONN": [], "*CAP": [], "*RES": []}
    current = None
    for line in section[1:-1]:
        entry = line.split()
        if not entry:
            continue
        if entry[0] in parts:
            current = entry[0]
        elif current == "*CONN" and entry[0] in ("*I", "*P") and len(entry) >= 3:
            parts[current].append(entry)
        elif entry[0].isdigit() and len(entry) in {"*CAP": (3, 4), "*RES": (4,)}.get(current, ()):
            parts[current].append(entry[1:])
        else:
            fail(f"unparsed line in {words[1]} of {path}: {line.strip()}")
    return words[1], float(words[2]), parts


def lane_instances(netlist):
    with open(netlist, errors="replace") as stream:
        text = stream.read()
    pattern = re.compile(r"^\s*" + LANE_MODULE + r"\s+(\\\S+\s|[A-Za-z_]\w*)\s*\(", re.M)
    return {name.strip().lstrip("\\") for name in pattern.findall(text)}


def join_crossings(top_spef, lane_spef, lanes, joined_path):
    # The top's SPEF ends each net that crosses a lane pin at that pin, and
    # the lane's SPEF holds the rest from its port. OpenSTA does not join the
    # two: a top driver is timed without the wire inside the lane, and a lane
    # driver with the top's pin loads and no wire. Each such net of the top
    # is written here with the lane side of every lane pin added.
    lane = SpefNames()
    port_nets = {}
    for block in spef_blocks(lane_spef):
        if isinstance(block, str):
            lane.take(block)
            continue
        net, total, parts = parse_net(block, lane_spef)
        ports = [entry[1] for entry in parts["*CONN"] if entry[0] == "*P"]
        if len(ports) > 1:
            fail(f"lane net {lane.name(net)} reaches {len(ports)} ports, which the join does not handle")
        for port in ports:
            port_nets[plain(lane.name(port))] = (net, total, parts)

    top = SpefNames()
    nets, pins, missing = 0, 0, []
    checked = False
    with open(joined_path, "w") as out:
        for block in spef_blocks(top_spef):
            if isinstance(block, str):
                top.take(block)
                out.write(block)
                continue
            if not checked:
                for key in SPEF_HEADER:
                    if top.header.get(key) != lane.header.get(key):
                        fail(f"{key} is {top.header.get(key)} in {top_spef} and {lane.header.get(key)} in {lane_spef}")
                checked = True
            delimiter = top.header["*DELIMITER"]

            # Find the lane pins of the net
            net, total, parts = parse_net(block, top_spef)
            crossings = []
            for entry in parts["*CONN"]:
                instance, _, pin = entry[1].rpartition(delimiter)
                if entry[0] == "*I" and plain(top.name(instance)) in lanes:
                    crossings.append((entry[1], top.name(instance), pin))
            if not crossings:
                out.writelines(block)
                continue

            # Add the lane side behind each of them
            conn = [" ".join(entry) for entry in parts["*CONN"]]
            capacitors, resistors = parts["*CAP"], parts["*RES"]
            for number, (node, instance, pin) in enumerate(crossings, 1):
                if plain(pin) not in port_nets:
                    missing.append(f"{plain(instance)}/{plain(pin)}")
                    continue
                places = LanePlaces(lane, port_nets[plain(pin)], net, number, node, pin,
                                    instance + top.header["*DIVIDER"], delimiter)
                conn.extend(places.conn())
                capacitors.extend(places.capacitors())
                resistors.extend(places.resistors())
                total += places.total
                pins += 1
            nets += 1

            out.write(f"*D_NET {net} {total:.6g}\n*CONN\n")
            out.writelines(line + "\n" for line in conn)
            out.write("*CAP\n")
            out.writelines(f"{index} {' '.join(entry)}\n" for index, entry in enumerate(capacitors, 1))
            out.write("*RES\n")
            out.writelines(f"{index} {' '.join(entry)}\n" for index, entry in enumerate(resistors, 1))
            out.write("*END\n\n")
    return nets, pins, missing


class LanePlaces:
    # One lane net, renamed into the top net that it joins
    def __init__(self, lane, port_net, top_net, number, top_node, pin, prefix, delimiter):
        self.lane = lane
        self.net, self.total, self.parts = port_net
        self.top_net = top_net
        self.number = number
        self.top_node = top_node
        self.pin = plain(pin)
        self.prefix = prefix
        self.delimiter = delimiter
        self.pins = {entry[1] for entry in self.parts["*CONN"] if entry[0] == "*I"}

    def place(self, token):
        # Return the node's name on the top net, or None for a node of
        # another net (the far end of a coupling capacitor)
        owner, _, suffix = token.rpartition(self.delimiter)
        if not owner and plain(self.lane.name(token)) == self.pin:
            return self.top_node
        if owner == self.net and suffix.isdigit():
            if int(suffix) >= NODE_OFFSET:
                fail(f"node {token} of lane net {self.lane.name(self.net)} is out of range")
            return f"{self.top_net}{self.delimiter}{self.number * NODE_OFFSET + int(suffix)}"
        if token in self.pins:
            return f"{self.prefix}{self.lane.name(owner)}{self.delimiter}{suffix}"
        return None

    def conn(self):
        return [" ".join(["*I", self.place(entry[1]), *entry[2:]]) for entry in self.parts["*CONN"]
                if entry[0] == "*I"]

    def capacitors(self):
        # Ground the coupling capacitors, as read_spef does by default
        entries = []
        for entry in self.parts["*CAP"]:
            nodes = [self.place(token) for token in entry[:-1]]
            own = [node for node in nodes if node]
            if not own or (len(nodes) == 1 and None in nodes):
                fail(f"capacitor {' '.join(entry)} of lane net {self.lane.name(self.net)} has no node of its own")
            entries.append([own[0], entry[-1]] if len(own) == 1 else [*own, entry[-1]])
        return entries

    def resistors(self):
        entries = []
        for entry in self.parts["*RES"]:
            ends = [self.place(token) for token in entry[:2]]
            if None in ends:
                fail(f"resistor {' '.join(entry)} of lane net {self.lane.name(self.net)} leaves the net")
            entries.append([*ends, entry[2]])
        return entries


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
    parser.add_argument("--lane-config", default="signoff/rdo_lane.toml",
                        help="the lane's sign-off configuration, whose minimum input delay in each mode the top "
                             "must keep at every lane input")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    # Read the lane's minimum input delay in each mode
    try:
        with open(args.lane_config, "rb") as stream:
            lane_ports = tomllib.load(stream).get("timing", {}).get("port", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {args.lane_config}: {error}")
    input_minimum = {}
    for port in lane_ports:
        if port.get("name") == "*" and "input_ns" in port:
            for mode in port.get("modes", []):
                input_minimum[mode] = port["input_ns"][0] * 1000.0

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

    # Join the lane side of each net that crosses a lane pin into the top's
    top_spef = args.top_spef
    if args.top_spef != "none":
        lanes = lane_instances(top_netlist)
        if not lanes:
            fail(f"no {LANE_MODULE} instance in {top_netlist}")
        top_spef = os.path.join(args.work, "cuero_rdo_joined.spef")
        print(f"{NAME}: joining {args.lane_spef} into {args.top_spef} at the pins of {len(lanes)} lanes")
        nets, pins, missing = join_crossings(args.top_spef, args.lane_spef, lanes, top_spef)
        print(f"{NAME}: {nets} top nets joined at {pins} lane pins into {top_spef}")
        if missing:
            print(f"{NAME}: note: {len(missing)} lane pins on a top net have no lane net, "
                  f"first {missing[0]}")

    # Run one session for each mode and corner
    results, crossings, worst_paths, notes, misses_annotation, annotations = [], [], [], [], [], []
    lane_inputs = []
    for mode, sdc in modes.items():
        for corner in args.corners.split():
            environment = {
                "FLAT_MODE": mode, "FLAT_CORNER": corner, "FLAT_SDC": sdc,
                "FLAT_LIBS": " ".join(LIBRARIES[corner] + [MEMORY_LIBRARY]),
                "FLAT_TOP_NETLIST": top_netlist, "FLAT_TOP_SPEF": top_spef,
                "FLAT_ANNOTATION": os.path.join(args.work, f"{mode}_{corner}_annotation.rpt"),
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
            earliest = LANE_INPUTS.findall(session.stdout)
            if len(earliest) != 1:
                fail(f"the {mode} {corner} session measured no lane input arrival ({log_path})")
            lane_inputs.extend(earliest)
            worst = WORST.findall(session.stdout)
            if len(worst) != 2:
                fail(f"the {mode} {corner} session named {len(worst)} worst paths, not 2 ({log_path})")
            worst_paths.extend(worst)
            for line in session.stdout.splitlines():
                if line.startswith(f"{NAME}: note:") and line not in notes:
                    notes.append(line)
            annotation = ANNOTATION.search(session.stdout)
            if not annotation:
                fail(f"the {mode} {corner} session printed no annotation classes ({log_path})")
            classes = dict(zip(CLASSES, map(int, annotation.groups()[2:])))
            lacking = sum(classes[name] for name in CLASSES[3:])
            print(f"{NAME}: {mode} {corner} done, {lacking} drivers lack parasitics "
                  f"({', '.join(f'{name} {count}' for name, count in classes.items())})")
            annotations.append((mode, corner, classes))
            if lacking and args.top_spef != "none":
                first = LACKING.search(session.stdout)
                verb = "driver lacks" if lacking == 1 else "drivers lack"
                misses_annotation.append(f"{lacking} {verb} parasitics in {mode} {corner}"
                                         + (f", first {first.group(4)}" if first else ""))

    # Print the table of the sessions
    print(f"{NAME}: {'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} {'hold TNS':>12}  (ps)")
    misses = list(misses_annotation)
    # The lanes' minimum input delay is a rule at FF, where hold binds; the
    # slow corner's figure is printed, and its hold is judged with the rest
    for mode, corner, earliest, pin, driver in lane_inputs:
        if mode not in input_minimum:
            fail(f"{args.lane_config} gives no minimum input delay for mode {mode}")
        print(f"{NAME}: least lane input delay, {mode} {corner}: {earliest} ps after the lane's reference register's "
              f"early clock at {pin} from {driver} (the lane is built for {input_minimum[mode]:.1f} ps at FF)")
        if corner == "fast" and float(earliest) < input_minimum[mode]:
            misses.append(f"lane input {pin} {earliest} ps in {mode} {corner}, under the lane's "
                          f"{input_minimum[mode]:.1f} ps")
    for mode, corner, setup_wns, setup_tns, hold_wns, hold_tns in results:
        print(f"{NAME}: {mode:6} {corner:6} {setup_wns:>10} {setup_tns:>12} {hold_wns:>10} {hold_tns:>12}")
        for kind, slack in (("setup", setup_wns), ("hold", hold_wns)):
            if float(slack) < 0:
                misses.append(f"{kind} {slack} ps in {mode} {corner}")
    print(f"{NAME}: {'mode':6} {'corner':6} " + " ".join(f"{name:>16}" for name in CLASSES) + "  (drivers)")
    for mode, corner, classes in annotations:
        print(f"{NAME}: {mode:6} {corner:6} " + " ".join(f"{classes[name]:>16}" for name in CLASSES))
    for mode, corner, delay, slack, start, end in worst_paths:
        kind = "setup" if delay == "max" else "hold"
        print(f"{NAME}: worst path, {kind} {mode} {corner}: {slack} ps from {start} to {end}")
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
