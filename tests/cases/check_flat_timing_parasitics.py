#!/usr/bin/env python3
# Parasitics of the small stitched top for the flat timing check

# Every net of the small top and lane gets a star of 10-ohm wires around a
# 1 fF node, written at run time into the folder given. A copy of the lane's
# file then loses the net behind its scan_out[1] port, which crosses a lane
# pin, so that the check must find eight lane drivers without parasitics.

import glob
import os
import pathlib
import subprocess
import sys

TOP = "tests/cases/check_scan_top.v"
LANE = "tests/cases/check_scan_lane.v"
CUT_NET = "scan_out[1]"
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

LISTING = '''
foreach library $::env(LIST_LIBS) {
  read_liberty $library
}
read_verilog $::env(LIST_TOP)
read_verilog $::env(LIST_LANE)
link_design $::env(LIST_LEVEL)
foreach net [get_nets *] {
  puts "net [get_full_name $net]"
  foreach pin [get_pins -quiet -of_objects $net] {
    set instance [$pin instance]
    puts "pin [get_full_name $instance] [$pin port_name] [get_property $pin direction]\\
 [get_property $instance ref_name]"
  }
  foreach port [get_ports -quiet -of_objects $net] {
    puts "port [get_full_name $port] [get_property $port direction]"
  }
}
puts "listing done"
'''

HEADER = '''*SPEF "IEEE 1481-1998"
*DESIGN "{design}"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

'''


def escape(name):
    return "".join("\\" + character if character in "[].\\" else character for character in name)


def list_nets(level, folder):
    # Ask the timer for each net of the level with its pins and ports
    script = folder / "check_flat_timing_listing.tcl"
    script.write_text(LISTING)
    libraries = sorted(glob.glob(os.path.join(PLATFORM, "lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*")))
    if not libraries:
        sys.exit(f"check inputs: no Liberty files under {PLATFORM}")
    environment = dict(os.environ, LIST_LIBS=" ".join(libraries), LIST_TOP=TOP, LIST_LANE=LANE, LIST_LEVEL=level)
    listing = subprocess.run(["sta", "-no_init", "-exit", str(script)], env=environment, capture_output=True,
                             text=True)
    if listing.returncode != 0 or "listing done" not in listing.stdout:
        sys.exit(f"check inputs: the net listing of {level} failed\n{listing.stdout}{listing.stderr}")
    nets = {}
    for line in listing.stdout.splitlines():
        words = line.split()
        if words[:1] == ["net"]:
            net = nets.setdefault(words[1], [])
        elif words[:1] == ["pin"]:
            net.append(f"*I {escape(words[1])}:{words[2]} {'O' if words[3] == 'output' else 'I'} *D {words[4]}")
        elif words[:1] == ["port"]:
            net.append(f"*P {words[1]} {'I' if words[2] == 'input' else 'O'}")
    return nets


def spef(design, nets):
    text = HEADER.format(design=design)
    for name, connections in nets.items():
        if not connections:
            continue
        node = f"{name}:1"
        text += f"*D_NET {name} {0.001 * (len(connections) + 1):g}\n*CONN\n"
        text += "".join(f"{connection}\n" for connection in connections)
        text += f"*CAP\n1 {node} 0.001\n"
        for index, connection in enumerate(connections, 2):
            text += f"{index} {connection.split()[1]} 0.001\n"
        text += "*RES\n"
        for index, connection in enumerate(connections, 1):
            text += f"{index} {node} {connection.split()[1]} 10\n"
        text += "*END\n\n"
    return text


def main():
    folder = pathlib.Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)

    # Write both levels in full
    top = list_nets("cuero_rdo", folder)
    lane = list_nets("rdo_lane", folder)
    if CUT_NET not in lane:
        sys.exit(f"check inputs: the lane has no net {CUT_NET}")
    for name, text in (("check_flat_timing_full_top.spef", spef("cuero_rdo", top)),
                       ("check_flat_timing_full_lane.spef", spef("rdo_lane", lane))):
        (folder / name).write_text(text)
        print(f"check inputs: wrote {folder / name}")

    # Copy the lane's file without the net behind scan_out[1]
    kept, dropped = [], 0
    for section in (folder / "check_flat_timing_full_lane.spef").read_text().split("\n\n"):
        if section.startswith(f"*D_NET {CUT_NET} "):
            dropped += 1
        else:
            kept.append(section)
    if dropped != 1:
        sys.exit(f"check inputs: found {dropped} sections of the net {CUT_NET}")
    cut = folder / "check_flat_timing_cut_lane.spef"
    cut.write_text("\n\n".join(kept))
    print(f"check inputs: wrote {cut} without the *D_NET section of {CUT_NET}")


if __name__ == "__main__":
    main()
