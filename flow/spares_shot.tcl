source [file join [file dirname [info script]] picture_style.tcl]
gui::set_display_controls "Nets/*" visible false
mark_macros 0

# SPARE CLUSTERS
# Spare cells in highlight group 2, each cluster labelled with its number.
set clusters {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_(\d+)_} $name -> cluster]} {
        gui::highlight_inst $name 2
        dict lappend clusters $cluster [centre [$inst getBBox]]
    }
}
dict for {cluster points} $clusters {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    gui::add_label $x [expr {$y + 12}] $cluster center yellow 12
}
puts "Picture: [dict size $clusters] spare clusters"

save_image -width 1200 $::env(IMAGE_FILE)
