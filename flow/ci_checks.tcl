# Reports that CI holds the placed and stitched layout to

source [file join [file dirname [info script]] open.tcl]
read_db $results/scan_chains.odb

# constraints as read, and their gaps
tee -quiet -file $reports/ci_sdc.txt [list read_sdc $::env(SDC_FILE)]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
tee -quiet -file $reports/ci_setup.txt {check_setup -verbose}

# supply pins of every cell and macro
set block [ord::get_db_block]
set checked 0
set open_pins {}
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        set kind [$pin getSigType]
        if {$kind ne "POWER" && $kind ne "GROUND"} {
            continue
        }
        incr checked
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind || ![$net isSpecial]} {
            lappend open_pins "[$inst getName] [[$pin getMTerm] getName]"
        }
    }
}
set report [open $reports/ci_supply_pins.txt w]
puts $report "supply pins checked $checked"
puts $report "supply pins open [llength $open_pins]"
foreach line $open_pins {
    puts $report "open $line"
}
close $report

# Macros: fixed, inside the core, on the manufacturing grid and at a row
# boundary, which keeps their M4 pins on the tracks of the rows.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set row [expr {round(0.27 * [$block getDbUnitsPerMicron])}]
set macro_count 0
set faults {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macro_count
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
        lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend faults "$name is off the manufacturing grid"
    }
    if {([$box yMin] - [$core yMin]) % $row} {
        lappend faults "$name is off the row grid"
    }
}
set report [open $reports/ci_macros.txt w]
puts $report "macros checked $macro_count"
puts $report "macro faults [llength $faults]"
foreach line $faults {
    puts $report "fault $line"
}
close $report

# Placed cells are legal, and meet the rails, only after detailed placement,
# so the legality and grid checks see the fixed part alone: macros, taps and
# slice registers.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        odb::dbInst_destroy $inst
    }
}
foreach net {VDD VSS} {
    if {[catch {tee -quiet -file $reports/ci_grid_$net.txt [list check_power_grid -net $net]} message]} {
        set report [open $reports/ci_grid_$net.txt a]
        puts $report "check failed: $message"
        close $report
    }
}
if {[catch {tee -quiet -file $reports/ci_placement.txt {check_placement -verbose}} message]} {
    set report [open $reports/ci_placement.txt a]
    puts $report "check failed: $message"
    close $report
}

set report [open $reports/ci_done.txt w]
puts $report "ci_sdc ci_setup ci_grid_VDD ci_grid_VSS ci_supply_pins ci_macros ci_placement"
close $report
