# Hand-off constraints of one mode read back in a plain timer, at one
# corner, with the netlist and parasitics

set handoff $::env(RESULTS_DIR)/handoff
set top $::env(DESIGN_NAME)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
source [file join [file dirname [info script]] port_times.tcl]

proc fail {message} {
    puts "handoff sdc: $message"
    exit 1
}

if {$corner eq "fast"} {
    set libs $::env(FAST_LIB_FILES)
} else {
    set libs $::env(LIB_FILES)
}
foreach lib $libs {
    read_liberty $lib
}
read_verilog $handoff/$top.v
link_design $top
read_spef $handoff/$top.spef

set constraints $handoff/${top}_$mode.sdc
set file [open $constraints]
set text [read $file]
close $file
if {[regexp -line {^\s*source\M} $text]} {
    fail "$constraints sources another file"
}
read_sdc $constraints

# Port delays of a written SDC as {port {{direction side clock reference
# delay edge} ..}}.
# A line of another form fails, so that a change of writer shows here.
proc port_delays {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set delays {}
    foreach line [split $text \n] {
        if {![regexp {^set_(input|output)_delay } $line]} continue
        set pattern {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{([^\}]+)\}\](?: -(rise|fall))? -(min|max) -add_delay(?: -reference_pin \[get_pins \{([^\}]+)\}\])? \[get_ports \{([^\}]+)\}\]$}
        if {![regexp $pattern $line -> direction delay clock edge side reference port]} {
            fail "$file: unparsed line '$line'"
        }
        if {$edge eq ""} {
            set edge {rise fall}
        }
        foreach one $edge {
            dict set delays $port [list $direction $side $clock $reference [format %.3f $delay]] $one 1
        }
    }

    # a rise and a fall of the same delay, as one writer splits them, are one entry
    dict map {port entries} $delays {
        lsort [lmap {entry edges} $entries {
            concat $entry [expr {[dict size $edges] == 2 ? "both" : [dict keys $edges]}]
        }]
    }
}

# the constraints as read, written again, against the file
set again $handoff/${top}_${mode}_$corner.readback.sdc
write_sdc -no_timestamp $again
set written [port_delays $constraints]
set read [port_delays $again]
if {$written ne $read} {
    dict for {port entries} $written {
        if {![dict exists $read $port] || [dict get $read $port] ne $entries} {
            fail "$port: '$entries' in the file, '[expr {[dict exists $read $port] ? [dict get $read $port] : {nothing}}]' as read"
        }
    }
    fail "$again has port delays that $constraints lacks"
}

# every port but the clock has a -max and a -min delay
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set ports 0
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    if {![dict exists $read $name]} {
        fail "$name has no port delay"
    }
    set sides [lsort -unique [lmap entry [dict get $read $name] { lindex $entry 1 }]]
    if {$sides ne {max min}} {
        fail "$name has port delays for '$sides' only"
    }
    incr ports
}

# Port times against the layout session of this corner, which read the
# constraints with the helper. Every port must have a path in both or in
# neither. At the slow corner, whose session wrote the file, every time
# must agree within a thousandth of a ps. The fast corner's session may
# pick other reference registers, so its differences are only reported.
set times $handoff/${top}_${mode}_$corner.readback
write_port_times $times [sta::scenes]
set expected {}
set handle [open $handoff/${top}_${mode}_$corner.ports]
while {[gets $handle line] >= 0} {
    lassign [split $line \t] name direction at side time
    dict set expected "$name $side" [list $direction $time]
}
close $handle
if {![dict size $expected]} {
    fail "no $corner port times from the layout session"
}
set largest {input 0.0 output 0.0}
set worst {}
set timed 0
set count 0
set untimed {}
set handle [open $times]
while {[gets $handle line] >= 0} {
    lassign [split $line \t] name direction at side time
    if {![dict exists $expected "$name $side"]} {
        fail "$name $side: no port time from the layout session"
    }
    set reference [lindex [dict get $expected "$name $side"] 1]
    if {($reference eq "none") != ($time eq "none")} {
        fail "$name $side: $reference in the layout session, $time read back"
    }
    incr count
    if {$time eq "none"} {
        dict set untimed $name $direction
        continue
    }
    incr timed
    set gap [expr {$time - $reference}]
    if {abs($gap) >= abs([dict get $largest $direction])} {
        dict set largest $direction $gap
        dict set worst $direction "$name $side"
    }
    if {$corner eq "slow" && abs($gap) > 0.001} {
        fail "$name $side: $reference in the layout session, $time read back"
    }
}
close $handle
if {$count != [dict size $expected]} {
    fail "$count port times read back for [dict size $expected]"
}
if {$timed == 0} {
    fail "no port has a path"
}

# Every port time must have a path, except at a port that no path can
# reach: an input that reaches no timing endpoint (unloaded, or held by case
# analysis) and an output that only a constant drives.
proc reaches_nothing {name direction} {
    set port [get_ports $name]
    if {$direction eq "input"} {
        return [expr {[llength [get_fanout -from $port -endpoints_only -flat]] == 0}]
    }
    set starts [lsort -unique [lmap start [get_fanin -to $port -startpoints_only -flat] { get_full_name $start }]]
    return [expr {$starts eq [list $name]}]
}
set unreached {}
set missing {}
dict for {name direction} $untimed {
    if {[reaches_nothing $name $direction]} {
        lappend unreached $name
    } else {
        lappend missing $name
    }
}
if {[llength $missing]} {
    fail "[llength $missing] ports reach a timing endpoint but have a port time without a path\
        ([join [lrange $missing 0 4] {, }][expr {[llength $missing] > 5 ? ", ..." : ""}])"
}
foreach direction {input output} {
    if {[dict exists $worst $direction]} {
        puts [format "largest %s difference at %s: %+.3f (%s)" $direction $corner \
            [dict get $largest $direction] [dict get $worst $direction]]
    }
}
set others ""
if {[llength $unreached]} {
    set others ", the others at the [llength $unreached] ports that no path reaches ([join $unreached {, }])"
}
puts "$constraints at $corner: $ports ports with -max and -min delays read back unchanged,\
    $timed of $count port times with a path$others"
