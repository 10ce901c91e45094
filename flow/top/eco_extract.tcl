# cuero_rdo extraction of the routed top

read_db $::env(ECO_EXTRACT_IN)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)
puts "eco: wires of $::env(ECO_EXTRACT_IN) extracted to $::env(ECO_EXTRACT_SPEF)"
