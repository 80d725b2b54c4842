# Clock arrivals at the slow corner with the sign-off's extraction, the hold
# buffers' chains and the worst hold paths through them

set run $::env(BREAKDOWN_SIGNOFF)
set out $::env(BREAKDOWN_DIR)

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $run/layout/final.odb
read_spef $::env(BREAKDOWN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_wns

proc plain {name} {
    string map {\\ {}} $name
}

# arrival at every clock pin of a register, gate or macro
set table [open $out/clock_arrival.tsv w]
puts $table "instance\tpin\tlate_ps\tearly_ps"
set count 0
foreach inst [sta::network_leaf_instances] {
    set gate [string match ICG* [get_property $inst ref_name]]
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        if {$gate ? [get_property $pin lib_pin_name] ne "CLK" : ![get_property $pin is_register_clock]} {
            continue
        }
        puts $table [join [list [plain [get_full_name $inst]] [get_property $pin lib_pin_name] \
            [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] \t]
        incr count
    }
}
close $table
puts "clock pins $count"

# hold buffer chains
# The class follows the flow's rule for its own report: the chain ends on an
# SRAM pin, on a scan input or scan_out buffer, or elsewhere.
set block [ord::get_db_block]

proc is_hold {inst} {
    regexp {^hold[0-9]+$} [$inst getName]
}

proc is_scan_out_buffer {inst} {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return 0
    }
    foreach bterm [[$output getNet] getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return 1
        }
    }
    return 0
}

proc chain_loads {inst} {
    set loads {}
    set pending [list $inst]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        set net [[$current findITerm Y] getNet]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[string match BUF* [[$load getMaster] getName]] && ![is_scan_out_buffer $load]} {
                lappend pending $load
            } else {
                lappend loads [list pin $iterm]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend loads [list port $bterm]
        }
    }
    return $loads
}

# The source is the driver of the chain's input, behind any buffers of hold
# repair before it.
proc chain_source {inst} {
    while 1 {
        set net [[$inst findITerm A] getNet]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "hold buffer [$inst getName] has an undriven input"
        }
        set source [$driver getInst]
        if {![is_hold $source]} {
            return [list [plain [$source getName]] [[$driver getMTerm] getName]]
        }
        set inst $source
    }
}

set table [open $out/hold_buffers.tsv w]
puts $table "buffer\tcell\tclass\tsource\tsource_pin\tendpoint\tendpoint_pin"
foreach inst [$block getInsts] {
    if {![is_hold $inst]} {
        continue
    }
    set class functional
    set names {}
    foreach item [chain_loads $inst] {
        lassign $item kind load
        if {$kind eq "port"} {
            lappend names [list port [$load getName]]
            continue
        }
        set load_inst [$load getInst]
        if {[[$load_inst getMaster] isBlock]} {
            set class "SRAM input"
        } elseif {$class ne "SRAM input" && ([[$load getMTerm] getName] eq "SI" || [is_scan_out_buffer $load_inst])} {
            set class "scan link"
        }
        lappend names [list [plain [$load_inst getName]] [[$load getMTerm] getName]]
    }
    lassign [chain_source $inst] source source_pin
    foreach name $names {
        puts $table [join [list [plain [$inst getName]] [[$inst getMaster] getName] $class $source $source_pin {*}$name] \t]
    }
}
close $table

# The worst hold path of every endpoint, kept where it runs through a
# buffer of hold repair. Nothing else is asked of the timer inside the loop,
# because a new query frees the path ends that it holds.
set table [open $out/hold_paths.tsv w]
puts $table "buffer\tendpoint\tpin\tstartpoint\tslack_ps"
set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1]
set paths 0
foreach end $ends {
    set points [get_property $end points]
    set buffers {}
    foreach point $points {
        set pin_name [plain [get_full_name [get_property $point pin]]]
        if {[regexp {^(hold[0-9]+)/} $pin_name -> buffer]} {
            lappend buffers $buffer
        }
    }
    if {![llength $buffers]} {
        continue
    }
    set endpoint [plain [get_full_name [$end pin]]]
    set startpoint [plain [get_full_name [get_property [lindex $points 0] pin]]]
    foreach buffer [lsort -unique $buffers] {
        puts $table [join [list $buffer [file dirname $endpoint] [file tail $endpoint] $startpoint [get_property $end slack]] \t]
    }
    incr paths
}
close $table
puts "endpoints [llength $ends]"
puts "hold paths $paths"
