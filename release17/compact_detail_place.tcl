# Detailed placement of the release 1.7 derivative: the base stage, then the
# port buffers held where it put them until the clock-tree stage ends

source [file join [file dirname [info script]] .. flow detail_place.tcl]

# The setup repair of the tree stage places the cells again to relieve its
# fullest tracks. On this outline it took four s_axi_rdata output buffers 25
# to 35 um from their pins, and their wires put the block's timing model
# 12 ps off its flat timing at those ports.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(input|output)[0-9]+$} [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        incr held
    }
}
puts "port buffers held: $held"
write_db $results/detail_place.odb
