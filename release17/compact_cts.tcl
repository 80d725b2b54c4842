# Clock-tree stage of the release 1.7 derivative: release 1.6's stage, then
# the port buffers that detailed placement held are freed again

source [file join [file dirname [info script]] .. release16 compact_cts.tcl]

set freed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(input|output)[0-9]+$} [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
        incr freed
    }
}
puts "port buffers freed: $freed"
write_db $results/cts.odb
