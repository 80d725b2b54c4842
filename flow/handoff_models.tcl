# Test top at one corner, the block as its timing model or flat with its
# netlist and parasitics, or placed from its abstract under a power grid

set handoff $::env(RESULTS_DIR)/handoff
set top $::env(DESIGN_NAME)
set view $::env(HANDOFF_TOP_VIEW)
set corner $::env(HANDOFF_CORNER)
set check_dir $handoff/check

proc fail {message} {
    puts "handoff models: $message"
    exit 1
}

# kit views of one corner, and the block as a model (with its abstract) or as its netlist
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
if {$view in {model power}} {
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

# Power: the block placed from its abstract in a top with a margin of two
# strap pitches, under a grid of M8 and M9 straps at the pitch and offset of
# the block's own M9 straps
if {$view eq "power"} {
    set block [ord::get_db_block]
    set instance [$block findInst u_block]
    set master [$instance getMaster]
    set supply_layer M9
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend pins [list [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set ground_pins [lsort -integer -index 2 [lsearch -all -inline -index 0 $pins VSS]]
    set power_pins [lsort -integer -index 2 [lsearch -all -inline -index 0 $pins VDD]]
    if {[llength $ground_pins] < 2 || [llength $power_pins] < 2} {
        fail "$top.lef: fewer than two VDD or VSS pin shapes"
    }

    # strap width, pitch and spacing from the block's pins
    lassign [lindex $ground_pins 0] name layer ground_x1 - ground_x2
    lassign [lindex $ground_pins 1] name layer next_x1
    lassign [lindex $power_pins 0] name layer power_x1
    if {$layer ne $supply_layer} {
        fail "$top.lef: supply pins on $layer, not $supply_layer"
    }
    set width [ord::dbu_to_microns [expr {$ground_x2 - $ground_x1}]]
    set pitch [ord::dbu_to_microns [expr {$next_x1 - $ground_x1}]]
    set spacing [ord::dbu_to_microns [expr {$power_x1 - $ground_x2}]]
    set margin [expr {2 * $pitch}]

    # floorplan
    set block_width [ord::dbu_to_microns [$master getWidth]]
    set block_height [ord::dbu_to_microns [$master getHeight]]
    set die [list 0 0 [expr {$block_width + 2 * $margin}] [expr {$block_height + 2 * $margin}]]
    initialize_floorplan -die_area $die -core_area $die -site asap7sc7p5t
    $instance setOrient R0
    $instance setLocation [ord::microns_to_dbu $margin] [ord::microns_to_dbu $margin]
    $instance setPlacementStatus FIRM

    # top grid, offsets to the first strap's centre
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    set_voltage_domain -name CORE -power VDD -ground VSS
    define_pdn_grid -name top -voltage_domains CORE -starts_with GROUND
    set offset [expr {fmod($margin + [ord::dbu_to_microns [expr {($ground_x1 + $ground_x2) / 2}]], $pitch)}]
    add_pdn_stripe -grid top -layer M8 -width $width -pitch $pitch -spacing $spacing -offset $offset
    add_pdn_stripe -grid top -layer M9 -width $width -pitch $pitch -spacing $spacing -offset $offset
    add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114
    pdngen

    # pdngen stops every strap of a core grid at a block, whatever its
    # abstract leaves open, so each M9 strap cut there is joined across the
    # block, but only where it keeps the layer's spacing from every
    # obstruction of the block on M9.
    set metal [[[ord::get_db] getTech] findLayer $supply_layer]
    set x0 [lindex [$instance getLocation] 0]
    set y0 [lindex [$instance getLocation] 1]
    set obstructions {}
    foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getName] ne $supply_layer} continue
        lappend obstructions [list [expr {$x0 + [$box xMin]}] [expr {$y0 + [$box yMin]}] \
            [expr {$x0 + [$box xMax]}] [expr {$y0 + [$box yMax]}]]
    }
    set block_y1 $y0
    set block_y2 [expr {$y0 + [$master getHeight]}]
    set refused {}
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set pieces [dict create]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $supply_layer} continue
                dict lappend pieces "[$box xMin] [$box xMax]" [list [$box yMin] [$box yMax]]
            }
        }
        set bridges [odb::dbSWire_create $net ROUTED]
        dict for {span ends} $pieces {
            lassign $span x1 x2
            set ends [lsort -integer -index 0 $ends]
            foreach lower [lrange $ends 0 end-1] upper [lrange $ends 1 end] {
                set y1 [lindex $lower 1]
                set y2 [lindex $upper 0]
                if {$y2 <= $y1 || $y1 > $block_y1 || $y2 < $block_y2} continue
                set clear 1
                foreach obstruction $obstructions {
                    lassign $obstruction ox1 oy1 ox2 oy2
                    set gap [expr {max($ox1 - $x2, $x1 - $ox2)}]
                    set run [expr {min($y2, $oy2) - max($y1, $oy1)}]
                    set wider [expr {max($x2 - $x1, min($ox2 - $ox1, $oy2 - $oy1))}]
                    if {$run > 0 && $gap < [$metal getSpacing $wider $run]} {
                        set clear 0
                        break
                    }
                }
                if {$clear} {
                    odb::dbSBox_create $bridges $metal $x1 $y1 $x2 $y2 STRIPE
                } else {
                    lappend refused "$net_name [ord::dbu_to_microns $x1]-[ord::dbu_to_microns $x2]"
                }
            }
        }
    }
    puts "power grid: [llength $refused] M9 straps left cut at the block, whose obstruction stands in their\
        column or within spacing of it (x in um): [join $refused {, }]"

    # the top's supply shapes by net, {bottom top x1 y1 x2 y2}, with both
    # layers the same for a wire
    set shapes [dict create]
    foreach net_name {VDD VSS} {
        dict set shapes $net_name {}
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    set bottom [[$via getBottomLayer] getName]
                    set upper [[$via getTopLayer] getName]
                } else {
                    set bottom [[$box getTechLayer] getName]
                    set upper $bottom
                }
                dict lappend shapes $net_name [list $bottom $upper [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    proc touch {a b} {
        lassign $a - - ax1 ay1 ax2 ay2
        lassign $b - - bx1 by1 bx2 by2
        return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
    }
    proc overlap {a b} {
        lassign $a - - ax1 ay1 ax2 ay2
        lassign $b - - bx1 by1 bx2 by2
        return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
    }
    proc on_layer {shape layer} {
        return [expr {$layer in [lrange $shape 0 1]}]
    }
    proc root {parents index} {
        while {[lindex $parents $index] != $index} {
            set index [lindex $parents $index]
        }
        return $index
    }

    # The grid of a net is its largest set of joined shapes: wires meet on
    # their layer, and a via joins the wires of both its layers.
    set grid [dict create]
    foreach net_name {VDD VSS} {
        set net_shapes [dict get $shapes $net_name]
        set count [llength $net_shapes]
        set parents [lsearch -all [lrepeat $count x] x]
        for {set i 0} {$i < $count} {incr i} {
            set a [lindex $net_shapes $i]
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                set b [lindex $net_shapes $j]
                if {[lindex $a 0] ne [lindex $a 1] && [lindex $b 0] ne [lindex $b 1]} continue
                if {![on_layer $a [lindex $b 0]] && ![on_layer $a [lindex $b 1]]} continue
                if {![touch $a $b]} continue
                lset parents [root $parents $j] [root $parents $i]
            }
        }
        set sizes [dict create]
        for {set i 0} {$i < $count} {incr i} {
            dict incr sizes [root $parents $i]
        }
        set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $sizes] 0]
        set members {}
        for {set i 0} {$i < $count} {incr i} {
            if {[root $parents $i] == $largest} {
                lappend members [lindex $net_shapes $i]
            }
        }
        dict set grid $net_name $members
        puts "power grid $net_name: $count shapes, [llength $members] joined in the grid, parts: [dict size $sizes]"
    }

    # every block supply pin on the grid of its net
    set faults {}
    set joined [dict create VDD 0 VSS 0]
    foreach pin $pins {
        lassign $pin net_name layer x1 y1 x2 y2
        set shape [list $layer $layer [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] [expr {$y0 + $y2}]]
        set landed 0
        foreach other [dict get $grid $net_name] {
            if {[on_layer $other $layer] && [overlap $shape $other]} {
                set landed 1
                break
            }
        }
        if {$landed} {
            dict incr joined $net_name
        } else {
            set box [lmap value [lrange $shape 2 end] {ord::dbu_to_microns $value}]
            lappend faults "$net_name pin shape $box on $layer: no shape of the top's $net_name grid on it"
        }
    }

    # the router's rule check over the whole top, the block's obstructions included
    drt::check_drc -output_file $check_dir/power_drc.rpt -marker_name power
    set markers [$block findMarkerCategory power]
    if {$markers eq "NULL"} {
        fail "the rule check stored no markers"
    }
    foreach category [$markers getMarkerCategories] {
        foreach marker [$category getMarkers] {
            set box [$marker getBBox]
            set where [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
            set sources [lmap source [$marker getSources] {$source getName}]
            lappend faults "rule check: [$category getName] on [[$marker getTechLayer] getName] at $where ([join $sources {, }])"
        }
    }

    foreach fault $faults {
        puts "FAIL  $fault"
    }
    if {[llength $faults]} {
        exit 1
    }
    puts "PASS  power: [llength $pins] block supply pin shapes ([dict get $joined VDD] VDD, [dict get $joined VSS] VSS)\
        on the top grid of their net, [$markers getMarkerCount] rule check markers"
    exit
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
