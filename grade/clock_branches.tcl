# Clock arrival at the registers by branch of the tree, at the slow corner:
# each register belongs to the clock gate that its clock passes last, or to
# the plain tree. Reads CLOCK_BRANCH_DB and writes CLOCK_BRANCH_OUT.

source [file join [file dirname [info script]] .. flow open.tcl]
read_db $::env(CLOCK_BRANCH_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_BRANCH_SPEF)]} {
    read_spef $::env(CLOCK_BRANCH_SPEF)
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]

# the last clock gate above a clock pin, or plain
proc branch_of {iterm} {
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return none
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [expr {[$net getName] eq "clk" ? "plain" : "none"}]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [$inst getName]
        }
        if {![string match BUF* $master] && ![string match INV* $master]} {
            return none
        }
        set iterm [$inst findITerm A]
    }
}

set table [open $::env(CLOCK_BRANCH_OUT) w]
puts $table "register\tbranch\tarrival_ps"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} {
        continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || ![string match *DFF* [$master getName]] && ![string match SDF* [$master getName]]} {
        continue
    }
    set branch [branch_of $clock]
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == CLK"]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
        continue
    }
    puts $table [join [list [$inst getName] $branch [format %.1f $arrival]] \t]
}
close $table
puts "clock branches written"
