# laypnr's own check of the routed wiring, called by eco/branch_dump.tcl

# Opens, dead ends, rings and joints by overlap alone, each listed; returns
# the count. A branch that joins its net's wire on a patch or along a wire
# is an open for this check, although the shapes touch.
proc wiring_faults {} {
    return [check_wiring -verbose]
}
