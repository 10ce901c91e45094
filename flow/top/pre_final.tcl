# cuero_rdo final report set-up

# Give the M8 and M9 mesh the extraction rules' resistance
# The platform leaves both at zero, which stops the drop analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
