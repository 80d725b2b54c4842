# Port budgets as a timer resolves them, one line a port, corner and side

# The arrival at each input and the required time at each output (the
# arrival at the port and the slack), in the session's time unit, from the
# worst path through the port. A port without
# a path is written as "none", so that a lost constraint shows as a
# difference.
proc write_port_times {file corners} {
    set ports {}
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        lappend ports [get_full_name $port] [get_property $port direction]
    }
    set out [open $file w]
    foreach {name direction} [lsort -stride 2 -index 0 $ports] {
        set port [get_ports $name]
        foreach corner $corners {
            foreach side {max min} {
                if {$direction eq "input"} {
                    set ends [find_timing_paths -from $port -path_delay $side -scenes $corner]
                } else {
                    set ends [find_timing_paths -to $port -path_delay $side -scenes $corner]
                }
                set time none
                if {[llength $ends]} {
                    set end [lindex $ends 0]
                    set points [get_property $end points]
                    if {$direction eq "input"} {
                        set time [get_property [lindex $points 0] arrival]
                    } else {
                        set arrival [get_property [lindex $points end] arrival]
                        set slack [get_property $end slack]
                        set time [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
                    }
                    set time [format %.3f $time]
                }
                puts $out "$name\t$direction\t$corner\t$side\t$time"
            }
        }
    }
    close $out
}
