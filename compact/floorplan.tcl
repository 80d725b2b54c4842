# Outline, rows and tracks of the compact derivative

source [file join [file dirname [info script]] .. flow open.tcl]
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

# Die at 1.6:1 in whole rows and sites: 458 rows by 3,664 sites is
# 197.856 x 123.66 um, 24,466.9 um2, the largest such die within the 24,490
# um2 goal.
set site_width 0.054
set row_height 0.27
set die_sites 3664
set die_rows 458
set die_width [expr {$die_sites * $site_width}]
set die_height [expr {$die_rows * $row_height}]

# The macro row stands on the core's south edge, 2.16 um (8 rows) above the
# die corner, where the macros' M4 pins meet the tracks. No pins lie on the
# south edge. The other three edges keep 0.54 um, which the pins on M4 and M5
# need, so the core is 3,644 sites by 448 rows, 196.776 x 120.96 um.
set south_margin 2.16
set margin 0.54
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $south_margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

report_design_area
write_db $results/floorplan.odb
