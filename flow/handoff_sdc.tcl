# Hand-off constraints of one mode at one corner: the SDC read on the routed
# block as sign-off reads it, with the port budgets resolved against the
# mean clock arrival

set results $::env(RESULTS_DIR)
set handoff $results/handoff
set top $::env(DESIGN_NAME)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
source [file join [file dirname [info script]] port_times.tcl]

proc fail {message} {
    puts "handoff sdc: $message"
    exit 1
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
if {$corner eq "fast"} {
    set libs $::env(FAST_LIB_FILES)
} else {
    set libs $::env(LIB_FILES)
}
foreach lib $libs {
    read_liberty $lib
}
read_def $results/final.def
read_spef $handoff/$top.spef

# Shift mode holds the test pin (SE) of every clock gate at 1. The gate's
# rising edge from CLK to GCLK lies only in its unconditional arc, which
# OpenSTA drops as soon as the condition of one of its falling arcs holds,
# so the registers behind the gate would get no rising edge. We declare the
# test pins don't-care instead, before the helper picks the reference
# registers. The timer then keeps every arc of the gate, so the mode loses
# no path. It warns once a pin (STA-1521).
set gates [get_cells -filter "ref_name =~ ICG*"]
if {[string match *shift $mode]} {
    set_logic_dc [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC_FILE)
set_propagated_clock [all_clocks]

# no gate left open by a constant
set held {}
foreach pin [get_pins -of_objects $gates -filter "lib_pin_name == SE || lib_pin_name == ENA"] {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
        lappend held [get_full_name $pin]
    }
}
if {[llength $held]} {
    fail "[llength $held] test or enable pins of clock gates held at 1, where OpenSTA passes no rising edge ([lindex $held 0], ...)"
}
write_port_times $handoff/${top}_${mode}_$corner.ports [sta::scenes]

# The slow corner's session writes the file, as plain SDC without the
# helper. The driving cell loses its library name, which belongs to one
# corner.
if {$corner eq "slow"} {
    set written $handoff/${top}_$mode.sdc
    write_sdc -no_timestamp $written
    set file [open $written]
    set text [read $file]
    close $file
    regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
    set file [open $written w]
    puts $file "# $top, $mode mode, port budgets resolved on the routed block at the slow corner"
    puts -nonewline $file $text
    close $file
    if {[regexp -line {^\s*source\M} $text]} {
        fail "$written sources another file"
    }
    if {[regexp -line {^set_driving_cell.*-library} $text]} {
        fail "$written names a corner's library"
    }
    puts "$written: [regexp -all -line {^set_(?:input|output)_delay} $text] port delays"
}
