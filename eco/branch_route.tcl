# New branches of a metal ECO's nets, from the plan of eco/branch_route.py

source [file join [file dirname [info script]] .. flow open.tcl]
read_def $::env(BRANCH_PATCHED)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# the listed nets and the plan
set listed [dict create]
set list [open $::env(BRANCH_NETS)]
foreach name [split [string trim [read $list]] "\n"] {
    dict set listed $name 1
}
close $list
set routed [dict create]
set steps [dict create]
set plan [open $::env(BRANCH_PLAN)]
while {[gets $plan line] >= 0} {
    set fields [split $line " "]
    set name [lindex $fields 1]
    switch [lindex $fields 0] {
        route {
            dict set routed $name 1
        }
        hold - release - anchor {
            dict lappend steps $name [lrange $fields 0 end]
        }
    }
}
close $plan

# every other net's wiring held as special wiring, shape for shape
proc hold_wire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set special [odb::dbSWire_create $net ROUTED]
    set shape [odb::dbShape]
    set walk [odb::dbWireShapeItr]
    $walk begin $wire
    set count 0
    while {[$walk next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
        incr count
    }
    odb::dbWire_destroy $wire
    return $count
}

proc make_special {net} {
    $net setSpecial
    foreach iterm [$net getITerms] {
        $iterm setSpecial
    }
}

set held 0
set shapes 0
foreach net [$block getNets] {
    if {[dict exists $listed [$net getName]] || [$net isSpecial]} {
        continue
    }
    set count [hold_wire $net]
    if {$count} {
        make_special $net
        incr held
        incr shapes $count
    }
}
puts "held nets: $held with $shapes shapes"

# The listed nets keep their wiring as fixed special wiring. The router routes
# every pin of a net anew unless its old pins are off the net, so a net that
# gains pins has them disconnected here and gets a block pin on its kept
# wiring (the anchor) to join the new pins to. A net that only lost pins is
# held like every other net.
dict for {name -} $listed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "net $name is not in the design"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set special "NULL"
    set kept 0
    if {[dict exists $steps $name]} {
        foreach step [dict get $steps $name] {
            lassign $step kind - what
            if {$kind eq "hold" && $special eq "NULL"} {
                set special [odb::dbSWire_create $net ROUTED]
            }
            if {$kind eq "hold" && $what eq "via"} {
                lassign [lrange $step 3 end] via_name x y
                set via [$tech findVia $via_name]
                if {$via eq "NULL"} {
                    set via [$block findVia $via_name]
                }
                odb::dbSBox_create $special $via $x $y NONE
                incr kept
            } elseif {$kind eq "hold"} {
                lassign [lrange $step 3 end] layer x0 y0 x1 y1
                odb::dbSBox_create $special [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
                incr kept
            } elseif {$kind eq "release"} {
                lassign [lrange $step 2 end] inst_name pin
                set iterm [[$block findInst $inst_name] findITerm $pin]
                if {[$iterm getNet] ne $net} {
                    error "$inst_name/$pin is not on $name"
                }
                $iterm disconnect
            } elseif {$kind eq "anchor"} {
                lassign [lrange $step 2 end] layer x0 y0 x1 y1
                set anchor [odb::dbBTerm_create $net ${name}_anchor]
                $anchor setIoType INOUT
                set pin [odb::dbBPin_create $anchor]
                odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
                $pin setPlacementStatus FIRM
            }
        }
    }
    if {![dict exists $routed $name]} {
        make_special $net
    }
    puts "$name: [expr {[dict exists $routed $name] ? {routed} : {held}}], $kept kept shapes,\
        [llength [$net getITerms]] cell pins, [llength [$net getBTerms]] anchors"
}

set_routing_layers -signal $::env(BRANCH_LAYERS)
global_route -verbose
detailed_route -output_drc $::env(BRANCH_DRC) -verbose 1
write_def $::env(BRANCH_OUT)
