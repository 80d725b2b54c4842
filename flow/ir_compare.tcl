# Static drop of the routed block with the sign-off's power, supply and feed points

source [file join [file dirname [info script]] open.tcl]
read_db $results/final.odb
set folder $::env(IR_COMPARE_DIR)
set volts $::env(IR_COMPARE_VOLTS)

# Sheet resistances as the sign-off takes them: the platform's values, with
# M8 and M9 at the 0.401 ohm/sq of M7. Those layers are 0.04 um wide at
# minimum, hence 10.025 ohm/um.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 1.0025e-2
set_layer_rc -layer M9 -resistance 1.0025e-2

# power of every instance
set block [ord::get_db_block]
set table [open $folder/power.tsv]
set count 0
while {[gets $table line] >= 0} {
    lassign [split $line \t] name watts
    if {[$block findInst $name] eq "NULL"} {
        error "no instance $name in the database"
    }
    set_pdnsim_inst_power -inst $name -power $watts
    incr count
}
close $table
if {$count != [llength [$block getInsts]]} {
    error "power for $count of [llength [$block getInsts]] instances"
}
puts "power set on $count instances"

foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $volts : 0.0}]
    analyze_power_grid -net $net -vsrc $folder/$net.vsrc -voltage_file $folder/$net.voltage.csv
}
