# Geometry of the listed nets' cells and vias for eco/branch_route.py, and the router's checks

source [file join [file dirname [info script]] .. flow open.tcl]
if {[string match *.odb $::env(BRANCH_INPUT)]} {
    read_db $::env(BRANCH_INPUT)
} else {
    read_def $::env(BRANCH_INPUT)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set out [open $::env(BRANCH_DUMP) w]

# layers and vias
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        puts $out "layer [$layer getName] [$layer getWidth]"
    }
}
foreach via [concat [$tech getVias] [$block getVias]] {
    foreach box [$via getBoxes] {
        puts $out "via [$via getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}

# pins of the cells on the listed nets, whatever net each pin is on now
set list [open $::env(BRANCH_NETS)]
set names [split [string trim [read $list]] "\n"]
close $list
set cells [dict create]
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "net $name is not in the design"
    }
    puts $out "net $name"
    foreach iterm [$net getITerms] {
        dict set cells [[$iterm getInst] getName] [$iterm getInst]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts $out "pin $name PIN [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
}
dict for {name inst} $cells {
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set rect [$box getBox]
                $transform apply $rect
                puts $out "pin $net_name $name [$mterm getName] [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
            }
        }
    }
}
close $out
puts "dumped [llength $names] nets, [dict size $cells] cells"

# the router's own rule, wiring and antenna checks, of the whole block
if {[info exists ::env(BRANCH_DRC)]} {
    drt::check_drc -output_file $::env(BRANCH_DRC)
}
if {[info exists ::env(BRANCH_WIRING)]} {
    source [file join [file dirname [info script]] .. tools wiring_hooks.tcl]
    set faults [wiring_faults]
    set antennas [check_antennas]
    set report [open $::env(BRANCH_WIRING) w]
    puts $report "wiring faults: $faults"
    puts $report "antenna nets: $antennas"
    close $report
}
