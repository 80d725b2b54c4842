# Spare pin access on the routed block: a logic cell whose wiring comes within
# reach of a free spare's own M2 moved away and its nets routed again

# The tree stage pads the logic cells beside each spare flop and XOR, but in a
# full row one can stay abutting, and the router may then land that cell's pin
# on M2 within 0.1 um of the spare's own M2 (doc/plan.rst, Spare cells). The
# project's access check names each such net. The cell of that net beside the
# spare moves to the nearest free place two sites clear of every spare flop
# and XOR, and its nets are routed again under the tree stage's obstructions.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set lefs [concat $::env(TECH_LEF) $::env(SC_LEF)]

proc spare_access_faults {def lefs} {
    write_def $def
    set status [catch {exec python3 scripts/check_spare_access.py $def --lef {*}$lefs} text]
    file delete $def
    set faults {}
    foreach line [split $text "\n"] {
        if {[regexp {^FAIL\s+(\S+)/(\S+) .*: own M2 within 0\.1 um of (.+)$} $line -> inst pin nets]} {
            lappend faults [list $inst $pin [split [string map {", " ,} $nets] ,]]
        } elseif {[string match FAIL* $line]} {
            error "spare reroute: no rule for: $line"
        }
    }
    if {$status && ![llength $faults]} {
        error "spare reroute: the access check failed without a fault it names:\n$text"
    }
    return $faults
}

# The logic cell of a named net that stands nearest the spare, if it lies
# within two sites of the spare's row span
proc cell_beside {spare net} {
    set box [$spare getBBox]
    set site [[lindex [[ord::get_db_block] getRows] 0] getSpacing]
    set best ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set cell [$inst getBBox]
        if {[string match spare_* [$inst getName]] || [$cell yMin] != [$box yMin]} {
            continue
        }
        set gap [expr {max([$box xMin] - [$cell xMax], [$cell xMin] - [$box xMax])}]
        if {$gap <= 2 * $site && ($best eq "" || $gap < [lindex $best 1])} {
            set best [list $inst $gap]
        }
    }
    lindex $best 0
}

# The nearest free place for an instance in the rows within ten of its own,
# two sites clear of every spare flop and XOR
proc free_place {moved} {
    set block [ord::get_db_block]
    set cell [$moved getBBox]
    set width [expr {[$cell xMax] - [$cell xMin]}]
    set rows [lsort -integer -index 1 [lmap row [$block getRows] {list $row [[$row getBBox] yMin]}]]
    set site [[lindex $rows 0 0] getSpacing]
    set best ""
    foreach entry $rows {
        lassign $entry row y
        if {abs($y - [$cell yMin]) > 10 * ([$cell yMax] - [$cell yMin])} {
            continue
        }
        set span [$row getBBox]
        set taken {}
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {$inst eq $moved || [$box yMax] <= $y || [$box yMin] >= [$span yMax]} {
                continue
            }
            set pad 0
            if {[string match spare_* [$inst getName]] && [regexp {^(SDFHx1|XOR2x1)_} [[$inst getMaster] getName]]} {
                set pad [expr {2 * $site}]
            }
            lappend taken [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}]]
        }
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[$box yMax] > $y && [$box yMin] < [$span yMax]} {
                lappend taken [list [$box xMin] [$box xMax]]
            }
        }
        set x [$span xMin]
        foreach interval [lsort -integer -index 0 $taken] {
            lassign $interval x0 x1
            if {$x0 - $x >= $width} {
                # the site in the gap nearest the cell's own place
                set low [expr {$x + (($x - [$span xMin]) % $site ? $site - ($x - [$span xMin]) % $site : 0)}]
                set high [expr {$x0 - $width - ($x0 - $width - [$span xMin]) % $site}]
                set want [expr {min(max([$cell xMin], $low), $high)}]
                set want [expr {$want - ($want - [$span xMin]) % $site}]
                if {$want >= $low && $want <= $high} {
                    set cost [expr {abs($want - [$cell xMin]) + abs($y - [$cell yMin])}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $want $y [$row getOrient]]
                    }
                }
            }
            set x [expr {max($x, $x1)}]
        }
    }
    if {$best eq ""} {
        error "spare reroute: no free place for [$moved getName]"
    }
    lrange $best 1 end
}

set spare_def $results/route_eco_spares.def
set faults [spare_access_faults $spare_def $lefs]
puts "spare reroute: [llength $faults] spare pins within reach of other nets"
if {[llength $faults]} {
    set nets {}
    set moves {}
    foreach fault $faults {
        lassign $fault name pin names
        set spare [$block findInst $name]
        foreach net_name $names {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                error "spare reroute: no net $net_name beside $name/$pin"
            }
            set moved [cell_beside $spare $net]
            if {$moved eq ""} {
                if {![dict exists $moves $net_name]} {
                    error "spare reroute: no cell of $net_name stands beside $name"
                }
                continue
            }
            dict set moves $net_name [$moved getName]
            lassign [free_place $moved] x y orient
            puts [format "spare reroute: %s/%s, net %s: %s from %.3f %.3f to %.3f %.3f" $name $pin $net_name \
                [$moved getName] {*}[lmap v [$moved getLocation] {expr {$v / double($units)}}] \
                [expr {$x / double($units)}] [expr {$y / double($units)}]]
            $moved setOrient $orient
            $moved setLocation $x $y
            foreach iterm [$moved getITerms] {
                set moved_net [$iterm getNet]
                if {$moved_net ne "NULL" && [$moved_net getSigType] in {SIGNAL CLOCK}} {
                    dict set nets [$moved_net getName] $moved_net
                }
            }
        }
    }
    check_placement
    dict for {net_name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "spare reroute: [dict size $nets] nets routed again"

    # the tree stage's obstructions again, for the new routes only
    source [file join [file dirname [info script]] .. compact spare_access.tcl]
    detailed_route -output_drc $reports/route_eco_spare_drc.rpt -droute_time_limit $::env(DROUTE_TIME_LIMIT_S)
    source [file join [file dirname [info script]] .. compact spare_access_release.tcl]
    detailed_route -check_only -output_drc $reports/route_eco_check.rpt
    set left [spare_access_faults $spare_def $lefs]
    if {[llength $left]} {
        error "spare reroute: still within reach after routing again: $left"
    }
    extract_parasitics -ext_model_file $rules -for_timing
    puts "after the spare reroute:"
    report_worst_slack -max
    report_worst_slack -min
}
