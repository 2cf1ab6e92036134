source [file join [file dirname [info script]] picture_style.tcl]
mark_macros 1

# OUTLINE
# The L runs round the die and the notch's routing obstruction.
set block [ord::get_db_block]
set die [$block getDieArea]
set notch [[lindex [$block getObstructions] 0] getBBox]
set corners {}
foreach {x y} [list [$die xMin] [$die yMin] [$die xMax] [$die yMin] [$die xMax] [$notch yMin] \
                   [$notch xMin] [$notch yMin] [$notch xMin] [$die yMax] [$die xMin] [$die yMax] \
                   [$die xMin] [$die yMin]] {
    lappend corners [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}
for {set i 0} {$i < 12} {incr i 2} {
    gui::add_ruler {*}[lrange $corners $i [expr {$i + 3}]]
}
gui::add_label {*}[centre $notch] "notch, kept for the chip" center gray 18

save_image -width 1200 $::env(IMAGE_FILE)
