# Test top at one corner, the block as its timing model or flat with its
# netlist and parasitics

set handoff $::env(RESULTS_DIR)/handoff
set top $::env(DESIGN_NAME)
set view $::env(HANDOFF_TOP_VIEW)
set corner $::env(HANDOFF_CORNER)
set check_dir $handoff/check

proc fail {message} {
    puts "handoff models: $message"
    exit 1
}

# kit views of one corner, and the block as a model or as its netlist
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
read_verilog $::env(HANDOFF_TOP)
if {$view eq "model"} {
    read_lef $handoff/$top.lef
    read_liberty $handoff/${top}_$corner.lib
} else {
    read_verilog $handoff/$top.v
}
# Flat, the block's hierarchy stays, so that its parasitics read under
# its instance.
if {$view eq "flat"} {
    link_design -hier ${top}_top
    read_spef -path u_block $handoff/$top.spef
} else {
    link_design ${top}_top
}

# The block's functional constraints at the top, from its hand-off SDC: the
# core clock with its uncertainty, and flat the AXI clock inside the block
set file [open $handoff/${top}_func.sdc]
set text [read $file]
close $file
if {![regexp -line {^create_clock -name clk -period ([0-9.]+) } $text -> period]
    || ![regexp -line {^set_clock_uncertainty -setup ([0-9.]+) clk$} $text -> setup_uncertainty]
    || ![regexp -line {^set_clock_uncertainty -hold ([0-9.]+) clk$} $text -> hold_uncertainty]} {
    fail "${top}_func.sdc: no period or uncertainty of clk"
}
create_clock -name clk -period $period [get_ports clk]
if {$view eq "flat"} {
    set generated [regexp -all -inline -line {^create_generated_clock .*$} $text]
    if {![llength $generated]} {
        fail "${top}_func.sdc defines no generated clock"
    }
    foreach line $generated {
        regsub {\[get_pins \{([^\}]+)\}\]$} $line {[get_pins {u_block/\1}]} line
        eval $line
    }
}
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
set_case_analysis 0 [get_pins launch_scan_en_reg/QN]

# On-chip variation as in the block. The models are written without
# derates, so the top derates the model's instance like any cell. Left
# underated, its outputs read up to 17 ps early at SS.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_128x64}]

if {$view eq "flat"} {
    report_parasitic_annotation
}

# One line a port: setup and hold needed at each input, after the clock
# edge at the top's clock port, and clock-to-output of each output, late
# and early. Needed setup is the period less the required time at the
# launching register's output, needed hold that required time for the early
# path. A port without a path is written as "none", or as "tied-0" or
# "tied-1" where a constant reaches the capturing register.
set out [open $check_dir/${view}_$corner.tsv w]
foreach cell [lsort [lmap cell [get_cells launch_*_reg] { get_full_name $cell }]] {
    regexp {^launch_(.*)_reg$} $cell -> port
    foreach side {max min} {
        set ends [find_timing_paths -from [get_pins $cell/CLK] -path_delay $side]
        if {![llength $ends]} {
            puts $out "input\t$port\t$side\tnone"
            continue
        }
        set end [lindex $ends 0]
        set output [lindex [get_property $end points] 1]
        set arrival [get_property $output arrival]
        set slack [get_property $end slack]
        if {$side eq "max"} {
            set needed [expr {$period - ($arrival + $slack)}]
        } else {
            set needed [expr {$arrival - $slack}]
        }
        puts $out [format "input\t%s\t%s\t%.3f" $port $side $needed]
    }
}
foreach cell [lsort [lmap cell [get_cells capture_*_reg] { get_full_name $cell }]] {
    regexp {^capture_(.*)_reg$} $cell -> port
    foreach side {max min} {
        set ends [find_timing_paths -to [get_pins $cell/D] -path_delay $side]
        if {![llength $ends]} {
            set value [sta::pin_sim_logic_value [get_pins $cell/D]]
            puts $out "output\t$port\t$side\t[expr {$value in {0 1} ? "tied-$value" : "none"}]"
            continue
        }
        set arrival [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
        puts $out [format "output\t%s\t%s\t%.3f" $port $side $arrival]
    }
}

# Clock latency: in the model, its clock tree arcs at the clock slew of
# the top (none, since the top's clock port has no driver); flat, the
# arrival at the block's registers, macros and clock gates aside.
if {$view eq "model"} {
    set file [open $handoff/${top}_$corner.lib]
    set text [read $file]
    close $file
    foreach side {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([-0-9.]+)} $side]
        if {![regexp $pattern $text -> latency]} {
            fail "${top}_$corner.lib has no ${side}_clock_tree_path"
        }
        puts $out [format "latency\tclk\t%s\t%.3f" $side $latency]
    }
} else {
    set early {}
    set late {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {![string match u_block/* $name]} continue
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        lappend early [get_property $pin arrival_min_rise]
        lappend late [get_property $pin arrival_max_rise]
    }
    if {![llength $late]} {
        fail "no register of the block has a clock arrival"
    }
    puts $out [format "latency\tclk\tmin\t%.3f" [tcl::mathfunc::min {*}$early]]
    puts $out [format "latency\tclk\tmax\t%.3f" [tcl::mathfunc::max {*}$late]]
    puts "block registers timed: [llength $late]"
}
close $out
puts "$check_dir/${view}_$corner.tsv written"
