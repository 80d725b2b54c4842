# Clock-tree stage of the release 1.6 derivative: the derivative's stage, then
# spare flops brought back beside their centres and the sites beside every
# spare flop and XOR kept clear until routing is done

source [file join [file dirname [info script]] .. compact cts.tcl]
source [file join [file dirname [info script]] .. compact spare_access_release.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSpacing]

# A flop legalized with the logic locked lands on the nearest gap wide enough
# for it, which in the full rows beside the macro row can be 9 um from its
# centre. Such a flop is placed on free-of-spares sites at its centre and
# locked, and the logic it covers is legalized around it.
set centres [dict create]
set plan [open $::env(SPARE_PLAN)]
foreach line [split [read $plan] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match cluster* $line]} {
        continue
    }
    lassign [split $line "\t"] cluster x_um y_um
    dict set centres $cluster [list [expr {round($x_um * $units)}] [expr {round($y_um * $units)}]]
}
close $plan

proc fixed_boxes {block} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {LOCKED FIXED FIRM COVER} || [[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list "" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}
set fixed_boxes [fixed_boxes $block]

# and the macros' halos and pin channels but for the middle strip of a
# channel that two macros face, as the spares were placed (grade/spares.tcl)
set halo [expr {round(1.08 * $units)}]
set channel [expr {round(4.32 * $units)}]
set middle [expr {round(2.16 * $units)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set pin_x [expr {[$inst getOrient] in {R0 MX} ? [$box xMin] : [$box xMax]}]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $pin_x]
    }
}
set keepouts {}
foreach macro $macros {
    lassign $macro x0 y0 x1 y1 pin_x
    lappend keepouts [list "" [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    set facing ""
    foreach other $macros {
        set other_pin [lindex $other 4]
        if {[lindex $other 1] == $y0 && $other_pin != $pin_x && abs($other_pin - $pin_x) <= 2 * $channel + 10} {
            set facing $other_pin
        }
    }
    if {$facing eq ""} {
        lappend keepouts [list "" [expr {$pin_x - $channel}] $y0 [expr {$pin_x + $channel}] $y1]
    } else {
        set centre [expr {($pin_x + $facing) / 2}]
        set half [expr {abs($facing - $pin_x) / 2 - $middle}]
        if {$pin_x < $centre} {
            lappend keepouts [list "" [expr {$pin_x - $channel}] $y0 [expr {$centre - $half}] $y1]
        } else {
            lappend keepouts [list "" [expr {$centre + $half}] $y0 [expr {$pin_x + $channel}] $y1]
        }
    }
}
set fixed_boxes [concat $fixed_boxes $keepouts]

proc overlaps_fixed {boxes x0 y0 x1 y1 skip} {
    foreach entry $boxes {
        lassign $entry name bx0 by0 bx1 by1
        if {$name ne $skip && $x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 1
        }
    }
    return 0
}

set reach [expr {round(3.5 * $units)}]
set moved 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_(c\d+)_sdfhx1_0$} [$inst getName] -> cluster]} {
        continue
    }
    lassign [dict get $centres $cluster] cx cy
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    if {hypot([$box xMin] + $width / 2 - $cx, [$box yMin] + $height / 2 - $cy) <= $reach} {
        continue
    }
    set near {}
    foreach entry $fixed_boxes {
        lassign $entry name bx0 by0 bx1 by1
        if {$bx1 > $cx - $reach - $width && $bx0 < $cx + $reach + $width
            && $by1 > $cy - $reach - $height && $by0 < $cy + $reach + $height} {
            lappend near $entry
        }
    }
    set best ""
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set y [$row_box yMin]
        if {abs($y + $height / 2 - $cy) > $reach} {
            continue
        }
        set first [expr {[$row_box xMin] + (($cx - $width / 2 - [$row_box xMin]) / $site) * $site}]
        for {set step 0} {$step * $site <= $reach} {incr step} {
            foreach x [list [expr {$first - $step * $site}] [expr {$first + $step * $site}]] {
                if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
                    continue
                }
                set distance [expr {hypot($x + $width / 2 - $cx, $y + $height / 2 - $cy)}]
                if {$distance > $reach || ($best ne "" && $distance >= [lindex $best 0])} {
                    continue
                }
                if {![overlaps_fixed $near $x $y [expr {$x + $width}] [expr {$y + $height}] [$inst getName]]} {
                    set best [list $distance $x $y [$row getOrient]]
                }
            }
        }
    }
    if {$best eq ""} {
        puts "spare flop [$inst getName]: no free place within 3.5 um of its centre, left where it is"
        continue
    }
    lassign $best distance x y orient
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    lappend fixed_boxes [list [$inst getName] $x $y [expr {$x + $width}] [expr {$y + $height}]]
    incr moved
}
puts "spare flops: $moved brought back beside their centres"

# Two sites beside each spare flop and XOR stay free of logic until routing
# is done: a later repair that put a cell against one could only reach that
# cell's pins within 0.1 um of the spare's own M2.
set clearance [expr {2 * $site}]
set fixed_boxes [fixed_boxes $block]
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match spare_* [$inst getName]] || !([string match SDFHx1_* $master] || [string match XOR2x1_* $master])} {
        continue
    }
    set box [$inst getBBox]
    foreach {x0 x1} [list [expr {[$box xMin] - $clearance}] [$box xMin] [$box xMax] [expr {[$box xMax] + $clearance}]] {
        if {[overlaps_fixed $fixed_boxes $x0 [$box yMin] $x1 [$box yMax] [$inst getName]]} {
            continue
        }
        set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
        odb::dbBoolProperty_create $blockage spare_access 1
        incr kept
    }
}
puts "spare access: $kept placement blockages beside spare flops and XORs"

detailed_placement
check_placement -verbose

source [file join [file dirname [info script]] .. compact spare_access.tcl]
write_db $results/cts.odb
