# End of the routed ECO stage of release 1.8: the clock tree's ends balanced
# on extracted wires, the ECO run again where that takes an end below its
# margins, and the reports and database of the stage written anew

proc worst_slack_ps {kind} {
    with_output_to_variable text {report_worst_slack -$kind -digits 3}
    if {![regexp {worst slack \S+ ([-0-9.]+)} $text -> slack]} {
        error "no worst $kind slack in: $text"
    }
    return $slack
}
set setup_before [worst_slack_ps max]
set hold_before [worst_slack_ps min]
source [file join [file dirname [info script]] clock_balance.tcl]
puts "after the clock balance:"
report_worst_slack -max
report_worst_slack -min

# A changed clock cell moves its registers' hold and setup by a few ps. Where
# that takes an end below the ECO's margins, the ECO runs once more.
set setup_after [worst_slack_ps max]
set hold_after [worst_slack_ps min]
puts [format "worst slack %.3f ps setup and %.3f ps hold, %.3f and %.3f before" \
    $setup_after $hold_after $setup_before $hold_before]
if {$setup_after < min($setup_before, $::env(ECO_SETUP_MARGIN_PS))
        || $hold_after < min($hold_before, $::env(ECO_HOLD_MARGIN_PS))} {
    repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN_PS) -hold_margin $::env(ECO_HOLD_MARGIN_PS) \
        -extract_args [list -ext_model_file $rules -for_timing] \
        -route_args [list -droute_time_limit $::env(DROUTE_TIME_LIMIT_S)]
    detailed_route -check_only -output_drc $reports/route_eco_check.rpt
    extract_parasitics -ext_model_file $rules -for_timing
    report_worst_slack -max
    report_worst_slack -min
}
puts [format "hold buffers: %d after the clock balance" [hold_buffer_count]]
report_corner_slack $reports/route_eco_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_eco_electrical.txt

write_db $results/route_eco.odb
