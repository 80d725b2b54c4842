# Clock-tree stage of the derivative: the grade's stage (tree, repairs, spare
# clusters), then the obstructions that keep the spares' pins reachable

source [file join [file dirname [info script]] .. grade cts.tcl]

# A logic cell that abuts a spare flop or XOR can only be reached on tracks
# within 0.1 um of that spare's own M2, which the spare's reach rule forbids.
# Such cells are padded by two sites and legalized again, so they stand clear.
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSpacing]
set clearance [expr {2 * $site}]
set spans [dict create]
foreach spare [$block getInsts] {
    set master [[$spare getMaster] getName]
    if {[string match spare_* [$spare getName]] && ([string match SDFHx1_* $master] || [string match XOR2x1_* $master])} {
        set box [$spare getBBox]
        dict lappend spans [$box yMin] [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
    }
}
set neighbours {}
foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[string match spare_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED" || ![dict exists $spans [$cell yMin]]} {
        continue
    }
    foreach span [dict get $spans [$cell yMin]] {
        lassign $span x0 x1
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1} {
            lappend neighbours $inst
            break
        }
    }
}
puts "spare access: [llength $neighbours] logic cells beside spare flops and XORs padded"
if {[llength $neighbours]} {
    set_placement_padding -instances $neighbours -left 2 -right 2
    detailed_placement
    set_placement_padding -instances $neighbours -left 0 -right 0
    check_placement
}

source [file join [file dirname [info script]] spare_access.tcl]
write_db $results/cts.odb
