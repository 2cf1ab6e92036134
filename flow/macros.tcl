set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set edge $::env(STRIP_EDGE)
set spacing $::env(STRIP_SPACING)
set channel $::env(STRIP_CHANNEL)

# MACROS BY ROLE
# Windows, engines and banks are told apart by their instances' names.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^u_(window|engine|bank)\[(\d+)\]\.} $name -> role index]} {
        error "Macros: $name has no place in the floorplan"
    }
    set macro($role,$index) $name
}
set narrow_width [ord::dbu_to_microns [[[$block findInst $macro(window,0)] getMaster] getWidth]]
set narrow_height [ord::dbu_to_microns [[[$block findInst $macro(window,0)] getMaster] getHeight]]
set wide_width [ord::dbu_to_microns [[[$block findInst $macro(bank,0)] getMaster] getWidth]]
set wide_height [ord::dbu_to_microns [[[$block findInst $macro(bank,0)] getMaster] getHeight]]

# Snap to the rows and sites, so that the strips' edges line up with the cells.
proc snap {value pitch} {
    expr {$pitch * round($value / $pitch)}
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# KEEP-OUTS
# Cells stay 5 um off a strip's pin edge, for the router's access to the pins,
# 10 um off its ends, and half the strip spacing off its back.
set pin_keepout 5
set end_keepout 10
set back_keepout [expr {$spacing / 2.0}]

# BAND AREAS
# Cell area of the units in each band of the west arm, from the synthesis
# table of unit areas.
proc band_area {table prefixes} {
    set area 0.0
    foreach line [lrange [split [string trim $table] "\n"] 1 end] {
        set unit [lindex $line 0]
        foreach prefix $prefixes {
            if {$unit eq $prefix || [string first "$prefix." $unit] == 0} {
                set area [expr {$area + [lindex $line end]}]
                break
            }
        }
    }
    return $area
}
set units_file [open $::env(SYNTH_UNITS)]
set units [read $units_file]
close $units_file
set upper_area [band_area $units $::env(UPPER_BAND_UNITS)]
set lower_area [band_area $units $::env(LOWER_BAND_UNITS)]
if {$upper_area == 0 || $lower_area == 0} {
    error "Macros: no cells found for the units of a band in $::env(SYNTH_UNITS)"
}

# ROWS OF THE WEST ARM
set west_x $edge
set east_x [expr {$edge + $narrow_width + $channel}]
set row_a_y [expr {$height - $edge - $narrow_height}]
set row_f_y $edge

# Row B splits the room between rows A and F so that both bands come out
# equally full. The upper band lies between B's back and A's pins, the lower
# one between F's pins and B's pins.
set room [expr {$row_a_y - $row_f_y - 2 * $narrow_height - 3 * $pin_keepout - $back_keepout}]
set lower_band [expr {$room * $lower_area / ($upper_area + $lower_area)}]
set row_b_y [snap [expr {$row_f_y + $narrow_height + 2 * $pin_keepout + $lower_band}] $row_height]

# RELEASE FRAME
# A speed grade keeps the release's macro positions (MACRO_FRAME, written by
# scripts/release_frame.py): row B's height then comes from the frame rather
# than from the band areas, and every macro is held to its frame position
# below.
if {[info exists ::env(MACRO_FRAME)]} {
    set frame_macros [dict create]
    set frame_file [open $::env(MACRO_FRAME)]
    foreach line [split [read $frame_file] "\n"] {
        if {[lindex $line 0] eq "macro"} {
            dict set frame_macros [lindex $line 1] [lrange $line 2 4]
        }
    }
    close $frame_file
    set row_b_y [lindex [dict get $frame_macros $macro(window,2)] 1]
    puts [format "Macros: row B at y %.2f um, from %s" $row_b_y $::env(MACRO_FRAME)]
}
set upper_band [expr {$row_a_y - $row_b_y - $narrow_height - $back_keepout - $pin_keepout}]
puts [format "Macros: upper band %.0f um2 of cells in %.0f um, lower band %.0f um2 in %.0f um, row B at y %.2f um" \
    $upper_area $upper_band $lower_area $lower_band $row_b_y]

# Windows 0 and 1 fill row A, windows 2 and 3 row B from the west, and the
# engines row F. A row of one strip keeps it at the west edge, so that the
# buses of the rows above pass on its east side.
set row_bottom [dict create A $row_a_y B $row_b_y F $row_f_y]
set strips {}
foreach key [lsort [array names macro]] {
    lassign [split $key ,] role index
    if {$role eq "bank"} {
        continue
    }
    if {$role eq "engine"} {
        set row F
        set orientation MX
    } elseif {$index < 4} {
        set row [expr {$index < 2 ? "A" : "B"}]
        set orientation R0
    } else {
        error "Macros: window $index has no row"
    }
    set x [expr {$index % 2 ? $east_x : $west_x}]
    place_macro -macro_name $macro($key) -location [list $x [dict get $row_bottom $row]] -orientation $orientation
    dict lappend strips $row $x
}

# FOOT
# The banks stand back to back at the east edge, centred in the foot's height,
# bank 0 with its pins down and bank 1 with its pins up.
set bank_x [snap [expr {$width - $edge - $wide_width}] $site_width]
set bank_0_y [snap [expr {$height / 4.0 - $spacing / 2.0 - $wide_height}] $row_height]
set bank_1_y [expr {$bank_0_y + $wide_height + $spacing}]
place_macro -macro_name $macro(bank,0) -location [list $bank_x $bank_0_y] -orientation R0
place_macro -macro_name $macro(bank,1) -location [list $bank_x $bank_1_y] -orientation MX

if {[info exists frame_macros]} {
    set orientations {R0 N MX FS R180 S MY FN}
    if {[dict size $frame_macros] != [array size macro]} {
        error "Macros: [dict size $frame_macros] macros in the frame, [array size macro] in the design"
    }
    dict for {name place} $frame_macros {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "Macros: $name of the frame is not in the design"
        }
        set box [$inst getBBox]
        set placed [list [format %.3f [ord::dbu_to_microns [$box xMin]]] [format %.3f [ord::dbu_to_microns [$box yMin]]] \
            [dict get $orientations [$inst getOrient]]]
        set frame_place [lmap value $place { if {[string is double $value]} { format %.3f $value } else { set value } }]
        if {$placed ne $frame_place} {
            error "Macros: $name at $placed, the frame has $place"
        }
    }
    puts "Macros: all [dict size $frame_macros] at their frame positions"
}

# HARD KEEP-OUTS
foreach key [array names macro] {
    set inst [$block findInst $macro($key)]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    if {[$inst getOrient] eq "MX"} {
        set below $back_keepout
        set above $pin_keepout
    } else {
        set below $pin_keepout
        set above $back_keepout
    }
    create_blockage -region [list [expr {max(0, $x0 - $end_keepout)}] [expr {max(0, $y0 - $below)}] \
        [expr {min($width, $x1 + $end_keepout)}] [expr {min($height, $y1 + $above)}]]
}

# CHANNEL MOUTHS
# Soft blockages keep the placer from filling the channels between the strips
# of a row, and 20 um of band at each end, which the copy buses cross.
set mouth 20
dict for {row columns} $strips {
    if {[llength $columns] < 2} {
        continue
    }
    set y [dict get $row_bottom $row]
    set x0 [expr {$west_x + $narrow_width + $end_keepout}]
    set x1 [expr {$east_x - $end_keepout}]
    set y0 [expr {max(0, $y - $mouth)}]
    set y1 [expr {min($height, $y + $narrow_height + $mouth)}]
    create_blockage -region [list $x0 $y0 $x1 $y1] -soft
}
