# Timing of the metal fix's paths through the AND2 spare, on extracted wires

source [file join [file dirname [info script]] .. flow corners.tcl]
read_db $::env(FIX_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing

# setup at the slow corner, hold at the fast one, functional mode only
set report $::env(FIX_REPORT)
set out [open $report w]
close $out
foreach pin {A B} {
    foreach {delay corner} {max slow min fast} {
        report_checks -path_delay $delay -scenes $corner -through spare_c09_and2x2_0/$pin \
            -format full_clock -fields {capacitance slew} >> $report
    }
}
