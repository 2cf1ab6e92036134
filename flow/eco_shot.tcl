source [file join [file dirname [info script]] picture_style.tcl]
gui::set_display_controls "Nets/*" visible false
mark_macros 0

# ECO CELLS
# Added cells in highlight group 2, decap cells that gave way in group 5.
set moved {}
foreach name [split [string trim $::env(MOVED_DECAPS)] " "] {
    dict set moved $name 1
}
set added 0
set displaced 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match $::env(ECO_PATTERN) $name]} {
        gui::highlight_inst $name 2
        incr added
    } elseif {[dict exists $moved $name]} {
        gui::highlight_inst $name 5
        incr displaced
    }
}
puts "Picture: $added cells of the ECO, $displaced decap cells moved"

save_image -width 1200 $::env(IMAGE_FILE)
