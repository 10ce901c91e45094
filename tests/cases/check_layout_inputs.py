#!/usr/bin/env python3
# Bad layout inputs of the sign-off checks

# The parasitics and the floorplan are written at run time, into the folder
# given, so that no SPEF or DEF file stands in the repository.

import pathlib
import sys

FILES = {}

FILES['check_flat_timing_lane.spef'] = '''*SPEF "IEEE 1481-1998"
// Parasitics of one net of the small stitched lane, for the flat timing check
*DESIGN "rdo_lane"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW "NETLIST_TYPE_VERILOG"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 UH

*D_NET c0_1 1.5
*CONN
*I chain0_flop1:QN O
*I chain0_flop2:SI I
*I chain0_flop2:D I
*CAP
1 c0_1 1.5
*END
'''

FILES['check_flat_timing_top.spef'] = '''*SPEF "IEEE 1481-1998"
// Parasitics of one net of the small stitched top, for the flat timing check
*DESIGN "cuero_rdo"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW "NETLIST_TYPE_VERILOG"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 UH

*D_NET c4_1 1.5
*CONN
*I chain4_flop1:QN O
*I chain4_flop2:SI I
*I chain4_flop2:D I
*CAP
1 c4_1 1.5
*END
'''

FILES['check_outline_top.def'] = '''# Top with 14 um channels between lanes, for the outline check
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN check_outline_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 740000 420000 ) ;
COMPONENTS 8 ;
- lane_0 rdo_lane + PLACED ( 30000 10000 ) N ;
- lane_1 rdo_lane + PLACED ( 198656 10000 ) N ;
- lane_2 rdo_lane + PLACED ( 367312 10000 ) N ;
- lane_3 rdo_lane + PLACED ( 535968 10000 ) N ;
- lane_4 rdo_lane + PLACED ( 30000 206140 ) FS ;
- lane_5 rdo_lane + PLACED ( 198656 206140 ) FS ;
- lane_6 rdo_lane + PLACED ( 367312 206140 ) FS ;
- lane_7 rdo_lane + PLACED ( 535968 206140 ) FS ;
END COMPONENTS
END DESIGN
'''


def main():
    out = pathlib.Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    for name, text in FILES.items():
        (out / name).write_text(text)
        print(f"check inputs: wrote {out / name}")


if __name__ == "__main__":
    main()
