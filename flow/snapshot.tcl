# Layout snapshot

read_db $::env(SNAPSHOT_ODB)

# Show cells and macros over the grid only when asked
if { !$::env(SNAPSHOT_POWER) } {
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    gui::set_display_controls "Layers/$layer" visible false
  }
}
gui::set_display_controls "Misc/Scale bar" visible true
if { [info exists ::env(SNAPSHOT_HEATMAP)] } {
  gui::set_display_controls "Heat Maps/$::env(SNAPSHOT_HEATMAP)" visible true
}
save_image -width $::env(SNAPSHOT_WIDTH) $::env(SNAPSHOT_PNG)
puts "snapshot: wrote $::env(SNAPSHOT_PNG)"
exit
