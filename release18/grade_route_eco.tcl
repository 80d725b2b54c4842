# Routed ECO of the release 1.8 speed grade: release 1.6's stage, then spare
# pin access restored where the router took it, and the clock tree's ends
# balanced

source [file join [file dirname [info script]] .. compact route_eco.tcl]
source [file join [file dirname [info script]] spare_reroute.tcl]
source [file join [file dirname [info script]] balanced_route_eco.tcl]
