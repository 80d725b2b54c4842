# Clock-gate case in plain sta, one variant a session (ICG_CASE_VARIANT)

set variant $::env(ICG_CASE_VARIANT)
set lib_dir $::env(ICG_CASE_LIB_DIR)
set work $::env(ICG_CASE_DIR)
set here [file dirname [info script]]
set gate_cell ICGx2_ASAP7_75t_L

# A copy of a kit Liberty file without the lines that match pattern in the
# cell's group, or only in its pin when pin is given
proc liberty_without {source target cell pin pattern} {
    set in [open $source]
    set out [open $target w]
    set in_cell 0
    set in_pin 0
    set dropped 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*cell \((\S+)\)} $line -> name]} {
            set in_cell [expr {$name eq $cell}]
            set in_pin 0
        } elseif {$in_cell && [regexp {^\s*pin \((\S+)\)} $line -> name]} {
            set in_pin [expr {$name eq $pin}]
        }
        if {$in_cell && ($pin eq "" || $in_pin) && [regexp $pattern $line]} {
            incr dropped
            continue
        }
        puts $out $line
    }
    close $in
    close $out
    if {$dropped == 0} {
        puts "icg case: nothing matched '$pattern' in $cell of $source"
        exit 1
    }
}

# Two variants read the kit's sequential cells with the gate changed, from
# a copy in the work folder.
set seq_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
switch $variant {
    se1_no_gating_attributes {
        set copy $work/seq_no_gating_attributes.lib
        liberty_without $seq_lib $copy $gate_cell "" \
            {clock_gating_integrated_cell|clock_gate_(clock|enable|test|out)_pin}
        set seq_lib $copy
    }
    se1_no_when {
        set copy $work/seq_no_when.lib
        liberty_without $seq_lib $copy $gate_cell GCLK {^\s*(when|sdf_cond) :}
        set seq_lib $copy
    }
}
read_liberty $seq_lib
read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
read_verilog $here/icg_case.v
link_design [expr {$variant eq "se1_tie" ? "icg_case_tie" : "icg_case"}]
read_sdc $here/icg_case.sdc

switch $variant {
    se0 {
        set_case_analysis 0 [get_ports se]
    }
    se1 - se1_no_gating_attributes - se1_no_when {
        set_case_analysis 1 [get_ports se]
    }
    se1_tie {}
    ena1 {
        set_case_analysis 0 [get_ports se]
        set_case_analysis 1 [get_ports en]
    }
    se1_generated_clock {
        set_case_analysis 1 [get_ports se]
        create_generated_clock -name gclk -combinational -source [get_ports clk] [get_pins u_icg/GCLK]
        set_propagated_clock [get_clocks gclk]
    }
    # Left out of make icg-case, since sta did not finish it within a
    # minute, with the test enable at 0 as well.
    se1_generated_clock_at_gate {
        set_case_analysis 1 [get_ports se]
        create_generated_clock -name gclk -combinational -source [get_pins u_icg/CLK] [get_pins u_icg/GCLK]
        set_propagated_clock [get_clocks gclk]
    }
    se1_logic_dc {
        set_case_analysis 1 [get_ports se]
        set_logic_dc [get_pins u_icg/SE]
    }
    default {
        puts "icg case: unknown variant $variant"
        exit 1
    }
}

# arcs from CLK to GCLK as the timer holds them
set logic {}
foreach pin {SE ENA GCLK} {
    lappend logic "$pin=[sta::pin_sim_logic_value [get_pins u_icg/$pin]]"
}
puts "$variant: [join $logic { }]"
set edges [[lindex [[get_pins u_icg/CLK] vertices] 0] out_edge_iterator]
while {[$edges has_next]} {
    set edge [$edges next]
    if {[get_full_name [$edge to_pin]] ne "u_icg/GCLK"} continue
    set when [$edge cond]
    if {$when eq ""} {
        set when "no when"
    }
    set transitions [lmap arc [$edge timing_arcs] { $arc from_edge_name }]
    set state [expr {[$edge is_disabled_constant] ? "disabled by constant" : "enabled"}]
    puts [format "  CLK -> GCLK %-16s %-10s %s" $when [join $transitions ,] $state]
}
$edges finish

# clock edges at the register, early:late, and the port paths
with_output_to_variable arrivals [list report_arrival -digits 2 [get_pins u_reg/CLK]]
foreach line [split [string trim $arrivals] \n] {
    puts "  u_reg/CLK $line"
}
foreach {name from to} {"d -> u_reg" d {} "u_reg -> q" {} q} {
    set found {}
    foreach side {max min} {
        if {$from ne ""} {
            set ends [find_timing_paths -from [get_ports $from] -path_delay $side]
        } else {
            set ends [find_timing_paths -to [get_ports $to] -path_delay $side]
        }
        if {[llength $ends]} {
            lappend found [format "%s slack %.2f" $side [get_property [lindex $ends 0] slack]]
        } else {
            lappend found "$side none"
        }
    }
    puts "  $name: [join $found {, }]"
}
