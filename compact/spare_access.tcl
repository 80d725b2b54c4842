# Spare pin access: M2 obstructions over the landings of the free spares'
# pins, made on the open block once the spares are placed and taken off by
# spare_access_release.tcl when routing is done

set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
    if {[odb::dbBoolProperty_find $obstruction spare_access] ne "NULL"} {
        error "spare access: the block has its obstructions already"
    }
}
set m2 [[[ord::get_db] getTech] findLayer M2]
set units [$block getDbUnitsPerMicron]
set tracks [[$block findTrackGrid $m2] getGridY]
set half [expr {[$m2 getWidth] / 2}]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]

# The rule that placed the spares (doc/plan.rst, Spare cells): no other net
# within 0.1 um of a landing, and for a cell with M2 of its own none within
# 0.1 um of that M2 on the tracks it meets or on those within 0.054 um.
set reach [expr {round(0.1 * $units)}]
set beside [expr {round(0.054 * $units)}]

# A tie reaches an M2 input by a via2 on a hole one pitch longer than the pin
# at each end. That holds the via and its end-of-line space, and leaves no
# room for another net's shortest wire with a spacing at either side.
set pin_margin $pitch

# An M1 input under the cell's own M2 gets a hole of four pitches at one
# landing, for a via1 with the via2 above it on the nearest M3 track.
set via_margin [expr {2 * $pitch}]

# layout box of a master's shape
proc placed {inst box} {
    set cell [$inst getBBox]
    set master [$inst getMaster]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        error "[$inst getName]: orientation [$inst getOrient] is not handled"
    }
    if {[$inst getOrient] in {MY R180}} {
        lassign [list [expr {[$master getWidth] - $x1}] [expr {[$master getWidth] - $x0}]] x0 x1
    }
    if {[$inst getOrient] in {MX R180}} {
        lassign [list [expr {[$master getHeight] - $y1}] [expr {[$master getHeight] - $y0}]] y0 y1
    }
    list [expr {[$cell xMin] + $x0}] [expr {[$cell yMin] + $y0}] [expr {[$cell xMin] + $x1}] [expr {[$cell yMin] + $y1}]
}

proc shapes {inst boxes layer} {
    set found {}
    foreach box $boxes {
        set box_layer [$box getTechLayer]
        if {$box_layer ne "NULL" && [$box_layer getName] eq $layer} {
            lappend found [placed $inst $box]
        }
    }
    return $found
}

proc pin_shapes {inst mterm layer} {
    set boxes {}
    foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
    }
    shapes $inst $boxes $layer
}

proc direction {iterm} {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        return supply
    }
    expr {[$mterm getIoType] eq "INPUT" ? "input" : "output"}
}

proc net_name {iterm} {
    expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}
}

# M2 tracks of the cell's row
proc row_tracks {inst} {
    set cell [$inst getBBox]
    set found {}
    set index [lsearch -sorted -integer -bisect $::tracks [$cell yMin]]
    foreach track [lrange $::tracks [expr {max($index, 0)}] end] {
        if {$track >= [$cell yMax]} {
            break
        }
        if {$track > [$cell yMin]} {
            lappend found $track
        }
    }
    return $found
}

# Landings of a pin: a track that crosses one of its M1 shapes by the wire's
# half width, at the shape's middle. The tracks beside the rails come first,
# since most input pins stop short of them.
proc landings {inst mterm} {
    set cell [$inst getBBox]
    set middle [expr {([$cell yMin] + [$cell yMax]) / 2}]
    set found {}
    foreach box [pin_shapes $inst $mterm M1] {
        lassign $box x0 y0 x1 y1
        foreach track [row_tracks $inst] {
            if {$track - $::half >= $y0 && $track + $::half <= $y1} {
                lappend found [list $track [expr {($x0 + $x1) / 2}] [expr {abs($track - $middle)}]]
            }
        }
    }
    lmap landing [lsort -integer -decreasing -index 2 $found] {lrange $landing 0 1}
}

# spans of a track, {x0 x1} each
proc overlaps {spans x0 x1} {
    foreach span $spans {
        if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
            return 1
        }
    }
    return 0
}

proc merge {spans} {
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span x0 x1
        if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
        } else {
            lappend merged [list $x0 $x1]
        }
    }
    return $merged
}

proc subtract {spans cuts} {
    set left {}
    foreach span $spans {
        lassign $span x0 x1
        foreach cut [merge $cuts] {
            lassign $cut c0 c1
            if {$c1 <= $x0 || $c0 >= $x1} {
                continue
            }
            if {$c0 > $x0} {
                lappend left [list $x0 $c0]
            }
            set x0 $c1
            if {$x0 >= $x1} {
                break
            }
        }
        if {$x0 < $x1} {
            lappend left [list $x0 $x1]
        }
    }
    return $left
}

proc spans_of {table track} {
    if {![dict exists $table $track]} {
        return {}
    }
    lmap span [dict get $table $track] {lrange $span 0 1}
}

# free spares (every input on the cluster's ties, outputs open) and tie cells
set spares {}
set ties {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(c\d+)_} [$inst getName] -> cluster]} {
        continue
    }
    if {[string match TIE* [[$inst getMaster] getName]]} {
        lappend ties $inst
        continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
        set net [net_name $iterm]
        switch [direction $iterm] {
            input {set free [expr {$free && $net in [list spare_${cluster}_one spare_${cluster}_zero]}]}
            output {set free [expr {$free && $net eq ""}]}
        }
    }
    if {$free} {
        lappend spares $inst
    }
}

# Keep regions around the cells' own M2, with the ties allowed in them, and
# holes for the ties at the M2 inputs
set keep [dict create]
set holes [dict create]
set via_inputs {}
foreach inst $spares {
    set master [$inst getMaster]
    set own_m2 [shapes $inst [$master getObstructions] M2]
    foreach mterm [$master getMTerms] {
        lappend own_m2 {*}[pin_shapes $inst $mterm M2]
    }
    set own {}
    foreach iterm [$inst getITerms] {
        if {[direction $iterm] eq "input"} {
            lappend own [net_name $iterm]
        }
    }
    foreach box $own_m2 {
        lassign $box x0 y0 x1 y1
        foreach track [row_tracks $inst] {
            if {$y0 <= $track + $beside && $y1 >= $track - $beside} {
                dict lappend keep $track [list [expr {$x0 - $reach}] [expr {$x1 + $reach}] [lsort -unique $own] $inst]
            }
        }
    }
    foreach iterm [$inst getITerms] {
        if {[direction $iterm] ne "input"} {
            continue
        }
        set pin_m2 [pin_shapes $inst [$iterm getMTerm] M2]
        foreach box $pin_m2 {
            lassign $box x0 y0 x1 y1
            dict lappend holes [expr {($y0 + $y1) / 2}] \
                [list [expr {$x0 - $pin_margin}] [expr {$x1 + $pin_margin}] [net_name $iterm]]
        }
        if {[llength $own_m2] && ![llength $pin_m2]} {
            lappend via_inputs [list $inst $iterm $own_m2]
        }
    }
}

# One via hole for each M1 input under the cell's own M2, at the first
# landing whose hole keeps clear of that M2 and lies inside the keep region,
# which closes it to other nets along the track
set faults 0
foreach request $via_inputs {
    lassign $request inst iterm own_m2
    set found 0
    foreach landing [landings $inst [$iterm getMTerm]] {
        lassign $landing track x
        set x0 [expr {$x - $via_margin}]
        set x1 [expr {$x + $via_margin}]
        set clear 1
        foreach box $own_m2 {
            lassign $box b0 y0 b1 y1
            if {$y0 < $track && $y1 > $track && $b0 < $x1 && $b1 > $x0} {
                set clear 0
            }
        }
        set inside 0
        foreach span [merge [spans_of $keep $track]] {
            if {[lindex $span 0] < $x0 && [lindex $span 1] > $x1} {
                set inside 1
            }
        }
        if {$clear && $inside} {
            dict lappend holes $track [list $x0 $x1 [net_name $iterm]]
            set found 1
            break
        }
    }
    if {!$found} {
        puts "ERROR: no via hole for [$inst getName]/[[$iterm getMTerm] getName]"
        incr faults
    }
}

# Landing windows: one track over each open output and each tie output, kept
# clear of every net within the reach of its landing and away from the holes
set windows [dict create]
foreach inst [concat $spares $ties] {
    foreach iterm [$inst getITerms] {
        if {[direction $iterm] ne "output"} {
            continue
        }
        set found 0
        foreach landing [landings $inst [$iterm getMTerm]] {
            lassign $landing track x
            set x0 [expr {$x - $half - $reach}]
            set x1 [expr {$x + $half + $reach}]
            if {![overlaps [spans_of $holes $track] $x0 $x1]} {
                dict lappend windows $track [list $x0 $x1]
                set found 1
                break
            }
        }
        if {!$found} {
            puts "ERROR: no landing window for [$inst getName]/[[$iterm getMTerm] getName]"
            incr faults
        }
    }
}

if {$faults} {
    error "spare access: $faults pins of the spares cannot be kept"
}

proc obstructed_spans {} {
    set table [dict create]
    foreach track [lsort -integer -unique [concat [dict keys $::keep] [dict keys $::windows] [dict keys $::caps]]] {
        set spans [concat [spans_of $::keep $track] [spans_of $::windows $track] [spans_of $::caps $track]]
        dict set table $track [subtract [merge $spans] [spans_of $::holes $track]]
    }
    return $table
}

# Connected pins beside the obstructions with no landing left, that is no
# part of their M2 free and no landing without an obstruction within a pitch,
# as {inst mterm net}
proc closed_pins {obstructed} {
    set closed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set cell [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set near 0
        foreach track [row_tracks $inst] {
            set near [expr {$near || [overlaps [spans_of $obstructed $track] \
                [expr {[$cell xMin] - $::pitch}] [expr {[$cell xMax] + $::pitch}]]}]
        }
        if {!$near} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[direction $iterm] eq "supply" || [net_name $iterm] eq ""} {
                continue
            }
            set mterm [$iterm getMTerm]
            set access 0
            set open 0
            foreach box [pin_shapes $inst $mterm M2] {
                lassign $box x0 y0 x1 y1
                incr access
                set track [expr {($y0 + $y1) / 2}]
                set open [expr {$open || [llength [subtract [list [list $x0 $x1]] [spans_of $obstructed $track]]]}]
            }
            foreach landing [landings $inst $mterm] {
                lassign $landing track x
                incr access
                set open [expr {$open || ![overlaps [spans_of $obstructed $track] [expr {$x - $::pitch}] [expr {$x + $::pitch}]]}]
            }
            if {$access && !$open} {
                lappend closed [list $inst $mterm [net_name $iterm]]
            }
        }
    }
    return $closed
}

# A pin that the obstructions close gets a via hole at its first landing
# away from the windows, with a pitch of obstruction at each end so that the
# hole stays closed along the track. Its connection comes first, even where
# its net then comes near a spare's own M2.
set caps [dict create]
set rescued 0
foreach pin [closed_pins [obstructed_spans]] {
    lassign $pin inst mterm net
    foreach landing [landings $inst $mterm] {
        lassign $landing track x
        set x0 [expr {$x - $via_margin}]
        set x1 [expr {$x + $via_margin}]
        if {![overlaps [spans_of $windows $track] $x0 $x1]} {
            dict lappend holes $track [list $x0 $x1 $net]
            dict lappend caps $track [list [expr {$x0 - $pitch}] $x0] [list $x1 [expr {$x1 + $pitch}]]
            incr rescued
            break
        }
    }
}

# A hole in the keep region of a cell on other ties lets its net near that
# cell's M2, and the spare access check will find it.
dict for {track entries} $holes {
    foreach hole $entries {
        lassign $hole x0 x1 net
        foreach region [expr {[dict exists $keep $track] ? [dict get $keep $track] : {}}] {
            lassign $region k0 k1 own inst
            if {$k0 < $x1 && $k1 > $x0 && $net ni $own} {
                puts [format "WARNING: the hole for %s at (%.3f, %.3f) opens the keep region of %s to it" \
                    $net [expr {($x0 + $x1) / 2.0 / $units}] [expr {$track / double($units)}] [$inst getName]]
            }
        }
    }
}

# obstructions, one a span of track
set obstructed [obstructed_spans]
set count 0
dict for {track spans} $obstructed {
    foreach span $spans {
        lassign $span x0 x1
        set obstruction [odb::dbObstruction_create $block $m2 $x0 [expr {$track - $half}] $x1 [expr {$track + $half}]]
        odb::dbBoolProperty_create $obstruction spare_access 1
        incr count
    }
}

set closed [closed_pins $obstructed]
foreach pin $closed {
    lassign $pin inst mterm
    puts "WARNING: spare access obstructions cover every landing of [$inst getName]/[$mterm getName]"
}
puts "spare access: [llength $spares] free spares, [llength $ties] tie cells, $count M2 obstructions,\
    $rescued pins given a via hole, [llength $closed] pins left closed"
