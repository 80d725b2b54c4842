# Routed ECO of the derivative: the base stage with the spare obstructions in
# place, which are then released

source [file join [file dirname [info script]] .. flow route_eco.tcl]
source [file join [file dirname [info script]] spare_access_release.tcl]
write_db $results/route_eco.odb
