# Takes the spare pin access obstructions of spare_access.tcl off the block
# once routing is done

set released 0
foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[odb::dbBoolProperty_find $obstruction spare_access] ne "NULL"} {
        odb::dbObstruction_destroy $obstruction
        incr released
    }
}
puts "spare access: $released M2 obstructions released"
