# Power of every cell on the workload at TT with the registers' data pins held,
# and the clock tree as traced from the clock port

set run $::env(BREAKDOWN_SIGNOFF)
set out $::env(BREAKDOWN_DIR)

# the files that the sign-off's power step reads
foreach lib $::env(BREAKDOWN_LIBS) {
    read_liberty $lib
}
read_db $run/layout/final.odb
read_spef $run/parasitics/TT.spef
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
# The annotation fills the array ::so::activity, then sets every pin from it.
namespace eval ::so {}
source $run/activity/activity.tcl

proc plain {name} {
    string map {\\ {}} $name
}

# clock tree
# Every load of a clock net is written with the tree element that drives it.
# Buffers, inverters and the clock pins of gates carry the clock on, anything
# else ends a branch.
set block [ord::get_db_block]
set registers [dict create]
foreach inst [all_registers -cells] {
    dict set registers [plain [get_full_name $inst]] 1
}
set clock_port [$block findBTerm $::env(BREAKDOWN_CLOCK)]
if {$clock_port eq "NULL"} {
    error "no port $::env(BREAKDOWN_CLOCK)"
}
set tree [open $out/clock_tree.tsv w]
puts $tree "instance\tcell\trole\tpin\tparent"
set pending [list [list [$clock_port getNet] $::env(BREAKDOWN_CLOCK)]]
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net parent
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [plain [$inst getName]]
        set master [$inst getMaster]
        set cell [$master getName]
        set pin [$iterm getMTerm]
        set pin [$pin getName]
        set next ""
        if {[$master isBlock]} {
            set role macro
        } elseif {[string match ICG* $cell] && $pin eq "CLK"} {
            set role gate
            set next GCLK
        } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
            set role buffer
            set next Y
        } elseif {[dict exists $registers $name] && $pin eq "CLK"} {
            set role register
        } else {
            set role other
        }
        puts $tree [join [list $name $cell $role $pin $parent] \t]
        if {$next ne ""} {
            set output [[$inst findITerm $next] getNet]
            if {$output ne "NULL"} {
                lappend pending [list $output $name]
            }
        }
    }
}
close $tree

# Registers keep the density of their clock pin only. Each other pin keeps
# its duty, so that state-dependent power and leakage stay as annotated.
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [[$inst getMaster] getName] 1
    }
}
set held 0
foreach inst [all_registers -cells] {
    if {[dict exists $macros [get_property $inst ref_name]]} {
        continue
    }
    set clocked 0
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        if {[get_property $pin lib_pin_name] eq "CLK"} {
            set clocked 1
            continue
        }
        set name [string map {\\ {} / .} [get_full_name $pin]]
        if {![info exists ::so::activity($name)]} {
            error "no activity for $name"
        }
        sta::set_power_pin_activity $pin 0 [lindex $::so::activity($name) 1]
        incr held
    }
    if {!$clocked} {
        error "register [get_full_name $inst] has no CLK pin"
    }
}
puts "held pins $held"

# power of every leaf instance
set table [open $out/held_power.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
    puts $table [join [list [plain [get_full_name $inst]] [get_property $inst ref_name] \
        {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
puts "power written"
