set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set corner_x [expr {$width / 2}]
set corner_y [expr {$height / 2}]

proc port_names {pattern} {
    lmap port [get_ports $pattern] { get_name $port }
}

# RELEASE FRAME
# A speed grade keeps the release's pins (PIN_FRAME, written by
# scripts/release_frame.py): each is placed on its frame shape, and the rules
# below, which let the pin placer choose, are left out.
if {[info exists ::env(PIN_FRAME)]} {
    set frame_file [open $::env(PIN_FRAME)]
    set placed 0
    foreach line [split [read $frame_file] "\n"] {
        if {[lindex $line 0] ne "pin"} {
            continue
        }
        lassign [lrange $line 1 end] name layer x0 y0 x1 y1
        place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
            -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        incr placed
    }
    close $frame_file
    set ports [llength [get_ports *]]
    puts "Pins: $placed placed from $::env(PIN_FRAME), of $ports ports"
    return
}

# SPECTRA, AXI4-STREAM
# The notch's edges lie inside the die, so these pins are placed one by one,
# on tracks from 20 um off the inner corner outward: the first half eastward
# along the notch's south edge on Metal2, the rest northward along its west
# edge on Metal3. Each stops one track short of the notch, since a pin that
# touches its routing blockage is a short to the router's checker.
set stream [lsort -dictionary [port_names m_axis_*]]
set half [expr {[llength $stream] / 2}]
set pin_depth 1.0
set pin_gap 0.42
set metal2_pitch 0.48
set metal3_pitch 0.42
set first_x [expr {$metal2_pitch * ceil(($corner_x + 20) / $metal2_pitch)}]
set first_y [expr {$metal3_pitch * ceil(($corner_y + 20) / $metal3_pitch)}]
for {set index 0} {$index < $half} {incr index} {
    set x [expr {$first_x + 6 * $metal2_pitch * $index}]
    place_pin -pin_name [lindex $stream $index] -layer Metal2 \
        -location [list $x [expr {$corner_y - $pin_gap - $pin_depth / 2}]] -pin_size [list 0.2 $pin_depth]
}
for {set index $half} {$index < [llength $stream]} {incr index} {
    set y [expr {$first_y + 7 * $metal3_pitch * ($index - $half)}]
    place_pin -pin_name [lindex $stream $index] -layer Metal3 \
        -location [list [expr {$corner_x - $pin_gap - $pin_depth / 2}] $y] -pin_size [list $pin_depth 0.2]
}

# SAMPLES
# West edge, in the gap between the two lowest strips of the west arm, the
# engines' and row B's.
set west_strips {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [ord::dbu_to_microns [$box xMin]] < $corner_x / 4} {
        lappend west_strips [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
}
set west_strips [lsort -real -index 0 $west_strips]
set gap_bottom [lindex $west_strips 0 1]
set gap_top [lindex $west_strips 1 0]
set gap_quarter [expr {($gap_top - $gap_bottom) / 4}]
set_io_pin_constraint -pin_names [port_names adc_data*] \
    -region left:[expr {$gap_bottom + $gap_quarter}]-[expr {$gap_top - $gap_quarter}]

# SOUTH EDGE
# Clocks and resets just west of the inner corner's x, scan just east of it,
# and the register bus further east under the foot, where the configuration
# registers sit. The engines' strips fill the west arm's south edge, so a pin
# there would reach the logic only round them.
set_io_pin_constraint -pin_names [port_names {clk cfg_clk rst_n cfg_rst_n}] \
    -region bottom:[expr {$corner_x - 60}]-$corner_x
set_io_pin_constraint -pin_names [port_names scan_*] \
    -region bottom:[expr {$corner_x + 20}]-[expr {$corner_x + 380}]
set_io_pin_constraint -pin_names [port_names s_axil_*] \
    -region bottom:[expr {$corner_x + 400}]-[expr {$width - 20}]
