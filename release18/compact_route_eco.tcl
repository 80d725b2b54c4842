# Routed ECO of the release 1.8 derivative: release 1.6's stage, then the
# clock tree's ends balanced

source [file join [file dirname [info script]] .. release16 compact_route_eco.tcl]
source [file join [file dirname [info script]] balanced_route_eco.tcl]
