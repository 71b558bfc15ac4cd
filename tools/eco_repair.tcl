# Repair after a functional change on the routed top
# Margins of 0 mend only what the change breaks, and no late net is moved to faster layers, so that
# released cells and wires stay as they are wherever timing and limits hold.
repair_routed_timing -rounds $::env(ECO_ROUNDS) -setup_margin 0 -hold_margin 0 -skip_layers \
    -extract_args $extraction
