# ECO rounds run on the frozen routed database and are not written yet.
error "eco.tcl: the ECO stage is not written yet"
