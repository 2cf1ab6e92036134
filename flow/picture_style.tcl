# FAINT LAYOUT
# Filler, tap and decap cells would cover the arms in grey, and the supply
# straps would hide the macros, so both are left out.
gui::fit
gui::set_display_controls "Layers/*" color "#3a4a6080"
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false

proc centre {box} {
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
         [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# MACROS BY ROW
# Highlight groups 0 to 4 are green, yellow, cyan, magenta and red.
proc mark_macros {highlight} {
    set rows {
        window,0 {1 "A: window 0"}
        window,1 {1 "A: window 1"}
        window,2 {2 "B: window 2"}
        window,3 {2 "B: window 3"}
        engine,0 {3 "F: engine 0"}
        engine,1 {3 "F: engine 1"}
        bank,0 {0 "bank 0"}
        bank,1 {4 "bank 1"}
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        if {![regexp {^u_(\w+)\\\[(\d+)\\\]} $name -> role index] || ![dict exists $rows $role,$index]} {
            error "Picture: macro $name has no row"
        }
        lassign [dict get $rows $role,$index] group label
        if {$highlight} {
            gui::highlight_inst $name $group
        }
        gui::add_label {*}[centre [$inst getBBox]] $label center white 18
    }
}
