# SETUP REPAIR
# The flow repairs only slew and load before the clock tree. One setup pass on the placed design,
# with ideal clocks, buffers the long single-cycle wires of the bands before detailed placement
# legalises the changes.
repair_timing_helper -setup

# The repair's new buffers are held to the row rule as well (row_sides.tcl).
source [file join [file dirname [info script]] row_sides.tcl]
