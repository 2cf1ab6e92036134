# AREAS
# Flops count at the area of their scan twins, which replace them after the floorplan.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set scan_area {}
foreach {flop twin} $::env(SCAN_FLOPS) {
    set master [$db findMaster $twin]
    dict set scan_area $flop [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[dict exists $scan_area [$master getName]]} {
        set cell_area [expr {$cell_area + [dict get $scan_area [$master getName]]}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# OUTLINE
# The L is a 1.4:1 box without its northeast quarter, so its area is 1.05 H^2.
set utilization [expr {$::env(BOX_UTILIZATION) / 100.0}]
set aimed_height [expr {sqrt(($cell_area + $macro_area) / $utilization / 1.05)}]
puts [format "Outline: cells with scan %.0f um2, macros %.0f um2, %d%% gives a box height of %.0f um" \
    $cell_area $macro_area $::env(BOX_UTILIZATION) $aimed_height]

# Without a height, the box is sized for the aimed utilization. Both halves
# of the box hold whole sites and rows, so that the notch's edges fall on the
# placement grid.
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set box_height $aimed_height
if {[info exists ::env(BOX_HEIGHT)] && $::env(BOX_HEIGHT) ne ""} {
    set box_height $::env(BOX_HEIGHT)
}
set height [expr {2 * $row_height * round($box_height / (2 * $row_height))}]
set width [expr {2 * $site_width * round(1.4 * $height / (2 * $site_width))}]
set l_area [expr {0.75 * $width * $height}]
puts [format "Outline: box %.2f x %.2f um, L area %.0f um2, utilization %.1f%%" \
    $width $height $l_area [expr {100 * ($cell_area + $macro_area) / $l_area}]]

# The core keeps two rows and 21 sites from every edge.
set margin_x [expr {21 * $site_width}]
set margin_y [expr {2 * $row_height}]
set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
