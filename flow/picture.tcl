# Picture of the placed block for the documents

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Registers are coloured by unit, as only they keep the unit in their names:
# the lane, lane control, solver, ranker, estimators, register file and
# control, memory wrappers.
set unit_colors {
    u_lanes.g_lane[0]. 0
    u_lanes. 1
    u_solver. 2
    u_ranker. 3
    u_chest. 4
    u_intf. 4
    u_regs. 5
    u_ctrl. 5
    g_raw[ 6
    u_llr. 6
    u_wht. 6
}

# Cells, macros and pins only: the supply mesh on M7 to M9 would hide them.
# The view runs inside the GUI, which gui::show opens off screen.
proc placement_view {} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        foreach {prefix group} $::unit_colors {
            if {[string first $prefix $name] == 0 && [[$inst getMaster] isSequential]} {
                gui::highlight_inst [$inst getName] $group
                break
            }
        }
    }
    save_image -resolution 0.3 $::env(PICTURE_FILE)
}
gui::show placement_view false
