# Hand-off views of the routed block, one view or corner a session

set results $::env(RESULTS_DIR)
set handoff $results/handoff
set view $::env(HANDOFF_VIEW)
set top $::env(DESIGN_NAME)

# kit views, with the Liberty of exactly one corner
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
if {$view eq "fast"} {
    set libs $::env(FAST_LIB_FILES)
} else {
    set libs $::env(LIB_FILES)
}
foreach lib $libs {
    read_liberty $lib
}
read_db $results/final.odb

proc fail {message} {
    puts "handoff: $message"
    exit 1
}

# abstract
if {$view eq "lef"} {
    set lef $handoff/$top.lef
    write_abstract_lef -bloat_occupied_layers $lef

    # The writer obstructs every occupied layer over the whole outline, the
    # supply straps on M9 included, and a top cannot land on a covered pin.
    # M9 is therefore obstructed only between the straps, in full-height
    # columns that keep the spacing a strap needs from wide metal.
    set supply_layer M9
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set layer [[[ord::get_db] getTech] findLayer $supply_layer]
    set pins {}
    foreach term [$block getBTerms] {
        if {[$term getSigType] ni {POWER GROUND}} continue
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne $supply_layer} continue
                if {[$box getDX] >= [$box getDY]} {
                    fail "[$term getName] pin on $supply_layer is not a vertical strap: [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                }
                lappend pins [list [$term getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    if {![llength $pins]} {
        fail "no supply pin on $supply_layer"
    }

    # The columns run past the straps' ends, so nothing else of the block
    # may lie on the layer.
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    if {[[$via getTopLayer] getName] ne $supply_layer} continue
                } elseif {[[$box getTechLayer] getName] ne $supply_layer} {
                    continue
                }
                set inside 0
                foreach pin $pins {
                    lassign $pin name x1 y1 x2 y2
                    if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
                        set inside 1
                        break
                    }
                }
                if {!$inside} {
                    fail "[$net getName] has a shape on $supply_layer outside its pins: [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                }
            }
        }
    }

    # free columns, merged where they meet
    set columns {}
    set clearance 0
    foreach pin [lsort -integer -index 1 $pins] {
        lassign $pin name x1 y1 x2 y2
        set spacing [$layer getSpacing [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
        set clearance [expr {max($clearance, $spacing)}]
        set left [expr {$x1 - $spacing}]
        set right [expr {$x2 + $spacing}]
        if {[llength $columns] && $left <= [lindex $columns end 1]} {
            lset columns end 1 [expr {max($right, [lindex $columns end 1])}]
        } else {
            lappend columns [list $left $right]
        }
    }
    set rects {}
    set x [$die xMin]
    foreach column [concat $columns [list [list [$die xMax] [$die xMax]]]] {
        lassign $column left right
        if {$left > $x} {
            lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" [ord::dbu_to_microns [expr {$x - [$die xMin]}]] 0 \
                [ord::dbu_to_microns [expr {$left - [$die xMin]}]] [ord::dbu_to_microns [$die dy]]]
        }
        set x [expr {max($x, $right)}]
    }

    set file [open $lef]
    set text [read $file]
    close $file
    set pattern "\n    LAYER $supply_layer ;\n(     RECT \[^\n\]*\n)+"
    if {[regexp -all $pattern $text] != 1} {
        fail "$top.lef: not exactly one obstruction on $supply_layer"
    }
    regsub $pattern $text "\n    LAYER $supply_layer ;\n[join $rects \n]\n" text
    set file [open $lef w]
    puts -nonewline $file $text
    close $file
    puts "$top.lef: $supply_layer obstructed in [llength $rects] rectangles between [llength $pins] supply straps,\
        [ord::dbu_to_microns $clearance] um clear of each"
}

# parasitics
if {$view eq "spef"} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $handoff/$top.spef
}

# The value of an output that a tie cell drives, directly or through
# buffers, or "" for any other output
proc constant_value {port} {
    set net [get_nets -of_objects $port]
    for {set hops 0} {$hops < 8} {incr hops} {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1} {
            return ""
        }
        set driver [lindex $drivers 0]
        set function [[$driver liberty_port] function]
        if {$function in {0 1}} {
            return $function
        }
        set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
        if {[llength $inputs] != 1 || $function ne [get_property $inputs name]} {
            return ""
        }
        set net [get_nets -of_objects $inputs]
    }
    return ""
}

# Timing models. Written from the SDC without the input drivers, since the
# model would otherwise carry the clock port's driver into every arc and the
# top would count it a second time.
if {$view in {slow fast}} {
    read_spef $handoff/$top.spef
    set ::clock_tree_built 1
    read_sdc $::env(MODEL_SDC_FILE)
    set_propagated_clock [all_clocks]
    report_worst_slack -max
    report_worst_slack -min
    set model $handoff/${top}_$view.lib
    write_timing_model -library_name ${top}_$view -cell_name $top $model

    # The model has no arc to a constant output (the AXI responses are tied
    # to OKAY), so a top would find it unconstrained. Its value goes in as
    # the pin's function, which a top's timer propagates as a constant.
    set file [open $model]
    set text [read $file]
    close $file
    foreach port [all_outputs] {
        set value [constant_value $port]
        if {$value eq ""} continue
        set name [get_full_name $port]
        set start [string first "pin(\"$name\") \{" $text]
        set direction [string first "direction : output;" $text $start]
        if {$start < 0 || $direction < 0} {
            fail "$model: no output pin $name"
        }
        set at [expr {$direction + [string length "direction : output;"]}]
        set text "[string range $text 0 $at-1]\n      function : \"$value\";[string range $text $at end]"
        puts "$name is tied to $value"
    }
    set file [open $model w]
    puts -nonewline $file $text
    close $file
}

# read back: abstract and models against the block's ports, parasitics against its nets
if {$view eq "check"} {
    foreach file [list $top.lef ${top}_slow.lib ${top}_fast.lib $top.spef $top.v ${top}_func.sdc ${top}_shift.sdc] {
        if {![file exists $handoff/$file] || [file size $handoff/$file] == 0} {
            fail "$file is missing or empty"
        }
    }

    set ports {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {[[$term getNet] getSigType] in {POWER GROUND}} continue
        lappend ports [$term getName]
    }
    set ports [lsort $ports]
    puts "block $top: [llength $ports] signal ports"

    read_lef -library $handoff/$top.lef
    set macro [[ord::get_db] findMaster $top]
    if {$macro eq "NULL"} {
        fail "$top.lef has no macro $top"
    }
    set pins {}
    foreach mterm [$macro getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        lappend pins [$mterm getName]
    }
    if {[lsort $pins] ne $ports} {
        fail "$top.lef: pins of macro $top differ from the block's ports"
    }
    puts "$top.lef: macro $top, [llength $pins] signal pins, [$macro getWidth] x [$macro getHeight] dbu"

    foreach corner {slow fast} {
        read_liberty $handoff/${top}_$corner.lib
        set library [get_libs -quiet ${top}_$corner]
        if {[llength $library] != 1} {
            fail "${top}_$corner.lib holds no library ${top}_$corner"
        }
        set cell [$library find_liberty_cell $top]
        if {$cell eq "NULL"} {
            fail "${top}_$corner.lib has no cell $top"
        }
        set missing {}
        foreach port $ports {
            if {[$cell find_liberty_port $port] eq "NULL"} {
                lappend missing $port
            }
        }
        if {[llength $missing]} {
            fail "${top}_$corner.lib: cell $top lacks [llength $missing] ports, such as [lindex $missing 0]"
        }
        set tied 0
        foreach port [all_outputs] {
            set value [constant_value $port]
            if {$value eq ""} continue
            set name [get_full_name $port]
            set function [[$cell find_liberty_port $name] function]
            if {$function ne $value} {
                fail "${top}_$corner.lib: $name is tied to $value, but its function is '$function'"
            }
            incr tied
        }
        set arcs [llength [$cell timing_arc_sets]]
        if {$arcs == 0} {
            fail "${top}_$corner.lib: cell $top has no timing arcs"
        }
        puts "${top}_$corner.lib: library ${top}_$corner, cell $top, every port, $arcs arc sets, $tied tied outputs"
    }

    # Outputs that drive nothing have no wire, so the file rightly skips them.
    read_spef $handoff/$top.spef
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
        fail "no count of unannotated drivers"
    }
    set block [ord::get_db_block]
    set idle 0
    foreach line [split $text \n] {
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        set net [[$block findITerm $name] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            fail "$top.spef has no parasitics for the driver $name"
        }
        incr idle
    }
    if {$idle != $unannotated} {
        fail "$top.spef: $unannotated drivers unannotated, $idle of them listed without a load"
    }
    puts "$top.spef: every driver with a load annotated ($idle unloaded outputs skipped)"
    puts "handoff views check out"
}
