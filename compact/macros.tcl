# Macro row of the compact derivative along the south edge, whitening macro
# in the north band

source [file join [file dirname [info script]] .. flow open.tcl]
read_db $results/floorplan.odb

# Width budget of the macro row, west to east, for the 196.776 um core (um)
#
#   channel and interference estimators                 12.96
#   pin channel of raw 0 (pins west)                     4.32
#   raw 0 and raw 1, back to back                       33.44
#   pin channels of raw 1 (east) and raw 2 (west)        8.64
#   raw 2 and raw 3, back to back                       33.44
#   pin channel of raw 3 (east)                          4.32
#   lane and its slice columns                          51.95
#   pin channel of LLR 0 (west)                          4.32
#   LLR 0 and LLR 1, back to back                       33.44
#   pin channel of LLR 1 (east)                          4.32
#   decoder port registers                               5.63
#   total                                              196.78
#
# The lane keeps the base's twelve slice columns, which still hold its
# registers on 448 rows. The 7.56 um that the narrower core takes come out of
# the estimators' strip and the decoder strip, whose logic moves into the
# north band.
set macro_width 16.72
set channel 4.32
set est_width 12.96
set lane_width 51.95
set halo 1.08

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc find_macros {block master pattern count} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != $count} {
        error "expected $count $master macros matching $pattern, found [llength $found]: $found"
    }
    return [lsort -dictionary $found]
}

proc snap {value step} {
    expr {round($value / $step) * $step}
}

proc place_with_halo {block name x y orient halo} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set size [expr {round($halo * [$block getDbUnitsPerMicron])}]
    odb::dbBox_create $inst $size $size $size $size
}

set raw [find_macros $block fakeram_256x128 *u_raw* 4]
set llr [find_macros $block fakeram_256x128 *u_llr* 2]
set wht [find_macros $block fakeram7_128x64 *u_wht* 1]

# pairs back to back, pin edges (west in R0) facing the channels
set x [snap [expr {$core_x + $est_width + $channel}] 0.054]
foreach {west east} [concat $raw $llr] gap [list [expr {2 * $channel}] [expr {$channel + $lane_width + $channel}] 0] {
    place_with_halo $block $west $x $core_y R0 $halo
    set x [expr {$x + $macro_width}]
    place_with_halo $block $east $x $core_y MY $halo
    set x [snap [expr {$x + $macro_width + $gap}] 0.054]
}

# Whitening macro above raw 3, pins east to the lane, a whole number of
# 2.16 um above the macro row so that its M4 pins meet the tracks
set wht_height 21.6
set track_step 2.16
set wht_y [expr {$core_y + floor(($core_top - $wht_height - $core_y) / $track_step + 1e-6) * $track_step}]
set raw_east [expr {[[[$block findInst [lindex $raw 3]] getBBox] xMax] / double($dbu)}]
place_with_halo $block [lindex $wht 0] [expr {$raw_east - $macro_width}] $wht_y MY $halo

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts [format "%-36s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
}
write_db $results/macros.odb
