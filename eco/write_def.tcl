# The base's routed database before fill as DEF, the start of the sign-off's frozen comparison

source [file join [file dirname [info script]] .. flow open.tcl]
read_db $results/route_eco.odb
write_def $::env(ECO_RESULTS)/base_route_eco.def
