source [file join [file dirname [info script]] picture_style.tcl]
gui::set_display_controls "Nets/*" visible false
mark_macros 0

# DECAP CELLS
# Highlight group 5, over the faint cells and without wires.
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *decap* [[$inst getMaster] getName]]} {
        gui::highlight_inst [$inst getName] 5
        incr count
    }
}
puts "Picture: $count decap cells"

save_image -width 1200 $::env(IMAGE_FILE)
