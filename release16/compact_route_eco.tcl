# Routed ECO of the release 1.6 derivative: the derivative's stage, then the
# placement blockages beside the spare flops and XORs taken off

source [file join [file dirname [info script]] .. compact route_eco.tcl]

set released 0
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[odb::dbBoolProperty_find $blockage spare_access] ne "NULL"} {
        odb::dbBlockage_destroy $blockage
        incr released
    }
}
puts "spare access: $released placement blockages released"
write_db $results/route_eco.odb
