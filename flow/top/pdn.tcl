# cuero_rdo power grid

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails for the strips' cells, M7 straps, and the M8 and M9 mesh on top
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
# pdngen's V6 arrays stand 34 nm apart, and the deck wants 45 (V6.S.1-2-3).
# The stacks under each strap take two cuts a layer, since their single V5
# cut carries the current anyway. Full arrays left 0.5 um wide M3 and M4
# landings on every rail, which closed 14 M3 tracks under each strap, and
# each of top_be_15's six router markers lay inside one of those columns.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078} -max_columns 2
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Lanes: their M6 supply pins join the M7 straps that cross them. One more
# strap runs over each SRAM column, at the lane pitch.
# The lanes' current passes down through the M6-M7 vias, so the straps over
# them stand at 5.4 um, half the core's pitch, from an offset that keeps
# them clear of the SRAM columns' straps (from 20.0, pdngen dropped the 16
# that met them). On top_be_14's floorplan, with each lane at 54.2 mW and
# the M9 straps as sources, the worst drop on VDD fell from 2.27% to 1.71%
# (top IR record in runs/); straps of twice the width at the old pitch
# reached only 2.06%, and M8 straps at twice the density over the lanes
# changed nothing. M7 carried 4% of the top's routing demand at global
# route.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells rdo_lane -halo {1.0 1.0 1.0 1.0}
set lane_pitch [expr { [ord::dbu_to_microns [[[ord::get_db] findMaster rdo_lane] getWidth]] \
  + $::env(TOP_CHANNEL) }]
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 19.0
foreach column_offset $::env(TOP_SRAM_STRAP_OFFSETS) {
  add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 0.128 -pitch $lane_pitch \
    -offset $column_offset
}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid lanes -layers {M7 M8}
