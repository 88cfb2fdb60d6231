# The clock stage (hand-placed trunk at the foot of the spine, divider and
# test muxes at the clock centre, matched clk_smp branch, scan stitching and
# hold repair) is not written yet.
error "clock.tcl: the clock tree stage is not written yet"
