# Endpoint slacks of a routed layout on the flow's own extraction, one corner a session

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
set libs [dict get {slow LIB_FILES fast FAST_LIB_FILES} $::env(CORRELATION_CORNER)]
foreach lib $::env($libs) {
    read_liberty $lib
}
read_db $::env(CORRELATION_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_worst_slack -max
report_worst_slack -min

set out [open $::env(CORRELATION_OUT) w]
puts $out "endpoint\tsetup_ps\thold_ps"
foreach pin [sta::endpoints] {
    puts $out [join [list [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]] \t]
}
close $out
