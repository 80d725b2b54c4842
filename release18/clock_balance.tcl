# Balancing of the clock tree's ends on the routed block, on extracted wires

# The clock cell that drives the earliest registers takes a slower threshold
# voltage, or the one that drives the latest a faster one, until the
# registers' clock arrivals at the slow corner lie within the window. Each
# threshold voltage of a cell has the same footprint and pins, so the routes
# stay as they are. The window sits below the 40 ps target, since this
# extraction put release 1.7's registers 2.0 ps (grade) and 2.9 ps
# (derivative) further apart than the clock table on sign-off's did.
set balance_window 38.0
set balance_rounds 40
set vt_ladder {_SL _L _R}

set block [ord::get_db_block]
set balance_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
        continue
    }
    lappend balance_pins $pin
}
if {![llength $balance_pins]} {
    error "clock balance: no register clock pins"
}

# arrivals by the cell that drives each register's clock pin
proc balance_groups {pins} {
    set groups [dict create]
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} {
            error "clock balance: no arrival at [get_full_name $pin]"
        }
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            error "clock balance: [get_full_name $pin] has no driver"
        }
        dict lappend groups [[$driver getInst] getName] $arrival
    }
    return $groups
}

proc balance_span {groups} {
    set arrivals [concat {*}[dict values $groups]]
    return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# the next cell of the ladder in the given direction, or "" at its end
proc balance_step {inst step} {
    set cell [[$inst getMaster] getName]
    foreach vt $::vt_ladder {
        if {[string match *$vt $cell] && [regexp {^(.*_ASAP7_75t)(_[A-Z]+)$} $cell -> stem]} {
            set index [expr {[lsearch -exact $::vt_ladder $vt] + $step}]
            if {$index < 0 || $index >= [llength $::vt_ladder]} {
                return ""
            }
            return $stem[lindex $::vt_ladder $index]
        }
    }
    return ""
}

set groups [balance_groups $balance_pins]
lassign [balance_span $groups] earliest latest
puts [format "clock balance: %d register clock pins on %d cells, %.1f to %.1f ps, %.1f ps apart" \
    [llength $balance_pins] [dict size $groups] $earliest $latest [expr {$latest - $earliest}]]

# One cell a step, the two ends in turn. An end whose cell is at the end of
# the ladder leaves the step to the other end.
set balance_swaps 0
set side 1
for {set round 1} {$round <= $balance_rounds && $latest - $earliest > $balance_window} {incr round} {
    set moved 0
    foreach step [list $side [expr {-$side}]] {
        set pick ""
        dict for {name arrivals} $groups {
            set value [expr {$step > 0 ? [tcl::mathfunc::min {*}$arrivals] : [tcl::mathfunc::max {*}$arrivals]}]
            if {$pick eq "" || ($step > 0 ? $value < [lindex $pick 1] : $value > [lindex $pick 1])} {
                set pick [list $name $value]
            }
        }
        lassign $pick name value
        set inst [$block findInst $name]
        set cell [balance_step $inst $step]
        if {$cell eq ""} {
            continue
        }
        puts [format "clock balance step %d: %s %s to %s, registers from %.1f ps" \
            $round $name [[$inst getMaster] getName] $cell $value]
        replace_cell $name $cell
        set moved 1
        break
    }
    if {!$moved} {
        break
    }
    incr balance_swaps
    set side [expr {-$side}]
    set groups [balance_groups $balance_pins]
    lassign [balance_span $groups] earliest latest
}
puts [format "clock balance: %d cells changed, registers %.1f to %.1f ps, %.1f ps apart against a window of %.1f ps" \
    $balance_swaps $earliest $latest [expr {$latest - $earliest}] $balance_window]
