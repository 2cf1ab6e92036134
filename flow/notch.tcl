# NOTCH
# The northeast quarter of the box belongs to the chip. Its edges keep the
# same margin to the rows as the die's own edges.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set notch_x [expr {([$die xMin] + [$die xMax]) / 2}]
set notch_y [expr {([$die yMin] + [$die yMax]) / 2}]
set row_end_x [expr {$notch_x - ([$core xMin] - [$die xMin])}]
set row_top_y [expr {$notch_y - ([$core yMin] - [$die yMin])}]

# ROWS
# Rows that reach into the notch's margin are cut back to its west edge.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $row_top_y || [$box xMax] <= $row_end_x} {
        continue
    }
    set site [$row getSite]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set sites [expr {($row_end_x - [lindex $origin 0]) / [$site getWidth]}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# BLOCKAGES
# No cell may be placed there, and no layer may be routed.
create_blockage -region [lmap value [list $notch_x $notch_y [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer $notch_x $notch_y [$die xMax] [$die yMax]
    }
}

puts [format "Notch: x from %.2f um, y from %.2f um, rows end at x %.2f um below y %.2f um" \
    [ord::dbu_to_microns $notch_x] [ord::dbu_to_microns $notch_y] \
    [ord::dbu_to_microns $row_end_x] [ord::dbu_to_microns $row_top_y]]
