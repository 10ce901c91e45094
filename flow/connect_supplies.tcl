# Supply connections of new cells

# Buffers and resized cells from this step join the supply nets at once, so
# every saved database can be checked for loose supply pins.
global_connect
