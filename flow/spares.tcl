# SPARE CELLS
# Clusters of unused cells on a regular grid over the rows, created after
# global placement so that detailed placement, the decap fill and the clock
# tree take them like any other cell.
set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set pitch [ord::microns_to_dbu $::env(SPARE_PITCH)]
set core [$block getCoreArea]

# STANDARD-CELL AREA
# Rows, less the macros, their keep-outs, the channel mouths and the notch,
# which all stand as placement blockages.
set keepouts {}
foreach blockage [$block getBlockages] {
    lappend keepouts [$blockage getBBox]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend keepouts [$inst getBBox]
    }
}
set row_boxes [lmap row [$block getRows] { $row getBBox }]

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

proc row_cover {row_boxes x0 y0 x1 y1} {
    set covered 0
    foreach box $row_boxes {
        if {[$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            incr covered [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
        }
    }
    expr {$covered >= $y1 - $y0}
}

# ROUTING DEMAND
# A global route of the placed cells gives each gcell's use of Metal2 to
# Metal5 together, against the capacity that the router's adjustments leave.
source [file join [file dirname [info script]] global_route.tcl]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -congestion_iterations 10
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set signal_layers [lmap name {Metal2 Metal3 Metal4 Metal5} { $tech findLayer $name }]

proc gcell_index {lines value} {
    set index 0
    foreach line $lines {
        if {$line > $value} {
            break
        }
        incr index
    }
    expr {max(0, $index - 1)}
}

proc routing_use {grid grid_x grid_y layers x0 y0 x1 y1} {
    set worst 0.0
    for {set i [gcell_index $grid_x $x0]} {$i <= [gcell_index $grid_x $x1]} {incr i} {
        for {set j [gcell_index $grid_y $y0]} {$j <= [gcell_index $grid_y $y1]} {incr j} {
            set capacity 0.0
            set usage 0.0
            foreach layer $layers {
                set capacity [expr {$capacity + [$grid getCapacity $layer $i $j]}]
                set usage [expr {$usage + [$grid getUsage $layer $i $j]}]
            }
            if {$capacity > 0} {
                set worst [expr {max($worst, $usage / $capacity)}]
            }
        }
    }
    return $worst
}

# CLUSTER SITES
# Each grid point that falls on a blockage, off the rows or in a crowded
# gcell moves to the nearest free point within SPARE_MOVE, in steps of
# 10 um, or is dropped.
set half_width [ord::microns_to_dbu $::env(SPARE_HALF_WIDTH)]
set half_height [ord::microns_to_dbu $::env(SPARE_HALF_HEIGHT)]
set step [ord::microns_to_dbu 10]
set crowding $::env(SPARE_CROWDING)
set move [ord::microns_to_dbu $::env(SPARE_MOVE)]
set offsets {}
for {set dx [expr {-$move}]} {$dx <= $move} {incr dx $step} {
    for {set dy [expr {-$move}]} {$dy <= $move} {incr dy $step} {
        if {hypot($dx, $dy) <= $move} {
            lappend offsets [list [expr {hypot($dx, $dy)}] $dx $dy]
        }
    }
}
set offsets [lsort -real -index 0 $offsets]

set sites {}
set dropped 0
set grid_index 0
set grid_row 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    incr grid_row
    set grid_column 0
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        incr grid_index
        incr grid_column
        set found 0
        foreach offset $offsets {
            lassign $offset distance dx dy
            set x0 [expr {$x + $dx - $half_width}]
            set y0 [expr {$y + $dy - $half_height}]
            set x1 [expr {$x + $dx + $half_width}]
            set y1 [expr {$y + $dy + $half_height}]
            if {$x0 < [$core xMin] || $x1 > [$core xMax] || $y0 < [$core yMin] || $y1 > [$core yMax]} {
                continue
            }
            set blocked 0
            foreach box $keepouts {
                if {[overlaps $box $x0 $y0 $x1 $y1]} {
                    set blocked 1
                    break
                }
            }
            if {$blocked || ![row_cover $row_boxes $x0 $y0 $x1 $y1]} {
                continue
            }
            set use [routing_use $grid $grid_x $grid_y $signal_layers $x0 $y0 $x1 $y1]
            if {$use > $crowding} {
                continue
            }
            lappend sites [list [expr {$x + $dx}] [expr {$y + $dy}] $use $distance $grid_index \
                [expr {($grid_row + $grid_column) % $::env(SPARE_CLK_FLOP_EVERY) == 0}]]
            set found 1
            break
        }
        if {!$found} {
            incr dropped
        }
    }
}
# A site that had to move gives way to any other within SPARE_SPACING, so
# that macro edges do not collect clusters from both sides.
set spacing [ord::microns_to_dbu $::env(SPARE_SPACING)]
set kept {}
foreach site [lsort -real -index 3 $sites] {
    lassign $site x y
    set crowded 0
    foreach other $kept {
        if {hypot([lindex $other 0] - $x, [lindex $other 1] - $y) < $spacing} {
            set crowded 1
            break
        }
    }
    if {$crowded} {
        incr dropped
    } else {
        lappend kept $site
    }
}
set sites [lsort -integer -index 4 $kept]
puts "Spares: [llength $sites] cluster sites on a [ord::dbu_to_microns $pitch] um grid, $dropped grid points without room"

# CONFIGURATION BLOCK
# Clusters within reach of the centre of the configuration block's bus
# registers, where a change of the register map starts, hold flops on
# cfg_clk as well.
set config_x 0
set config_y 0
set config_cells 0
foreach inst [$block getInsts] {
    foreach pattern $::env(SPARE_CONFIG_CELLS) {
        if {[string match $pattern [$inst getName]]} {
            lassign [centre_of $inst] x y
            incr config_x $x
            incr config_y $y
            incr config_cells
            break
        }
    }
}
if {$config_cells == 0} {
    error "Spares: no cell matches SPARE_CONFIG_CELLS"
}
set config_x [expr {$config_x / $config_cells}]
set config_y [expr {$config_y / $config_cells}]
set config_reach [ord::microns_to_dbu $::env(SPARE_CONFIG_REACH)]
puts [format "Spares: %d bus registers of the configuration block about %.1f %.1f um" $config_cells \
    [ord::dbu_to_microns $config_x] [ord::dbu_to_microns $config_y]]

# CHAIN PLACES
# A spare flop joins the chain of its clock next to the nearest stitched
# flop on that clock.
set scan_masters [dict values $::env(SCAN_FLOPS)]
foreach clock {clk cfg_clk} {
    set chain_flops($clock) {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] getName] in $scan_masters && [[$inst findITerm SCD] getNet] ne "NULL"} {
            lappend chain_flops($clock) $inst
        }
    }
    set root_net($clock) [[$block findBTerm $clock] getNet]
}

proc nearest_flop {flops x y} {
    set best ""
    set best_distance 0
    foreach inst $flops {
        lassign [$inst getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

proc join_chain {block spare neighbour} {
    set scan_net [odb::dbNet_create $block "[$spare getName]_scan"]
    [$spare findITerm SCE] connect [[$neighbour findITerm SCE] getNet]
    set neighbour_q [[$neighbour findITerm Q] getNet]
    set next ""
    foreach iterm [$neighbour_q getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            set next $iterm
        }
    }
    if {$next ne ""} {
        $next disconnect
        [$spare findITerm SCD] connect $neighbour_q
        [$spare findITerm Q] connect $scan_net
        $next connect $scan_net
        return
    }

    # The neighbour ends its chain on the scan output, so the spare goes
    # ahead of it.
    set previous [[$neighbour findITerm SCD] getNet]
    [$neighbour findITerm SCD] disconnect
    [$spare findITerm SCD] connect $previous
    [$spare findITerm Q] connect $scan_net
    [$neighbour findITerm SCD] connect $scan_net
}

# CLUSTERS
# Gate inputs and flop data take the cluster's tie-low cell and flop resets
# its tie-high cell. Outputs stay open. The cells are laid out in short rows
# about the site and left to detailed placement.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_length [ord::microns_to_dbu $::env(SPARE_ROW_LENGTH)]
set cluster_index 0
set counts {}
foreach site $sites {
    lassign $site x y use distance grid_index with_flop
    set cluster [format %02d $cluster_index]
    set contents $::env(SPARE_CELLS)
    if {!$with_flop} {
        set contents [lrange $contents 3 end]
    }
    set near_config [expr {hypot($x - $config_x, $y - $config_y) <= $config_reach}]
    if {$near_config} {
        lappend contents cfgflop [lindex $::env(SPARE_CELLS) 1] $::env(SPARE_CONFIG_FLOPS)
    }

    set low [odb::dbNet_create $block "spare_${cluster}_low"]
    set high [odb::dbNet_create $block "spare_${cluster}_high"]
    set cells {}
    foreach {type master_name count} $contents {
        set master [$db findMaster $master_name]
        for {set n 0} {$n < $count} {incr n} {
            set name "spare_${cluster}_${type}_$n"
            set inst [odb::dbInst_create $block $master $name]
            lappend cells $inst
            dict incr counts $type
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                set pin [$mterm getName]
                set iterm [$inst findITerm $pin]
                switch -glob -- "$type/$pin/[$mterm getIoType]" {
                    tielo/*/OUTPUT { $iterm connect $low }
                    tiehi/*/OUTPUT { $iterm connect $high }
                    *flop/CLK/* { $iterm connect $root_net([expr {$type eq "cfgflop" ? "cfg_clk" : "clk"}]) }
                    *flop/RESET_B/* { $iterm connect $high }
                    *flop/D/* { $iterm connect $low }
                    */INPUT { $iterm connect $low }
                }
            }
            if {[string match *flop $type]} {
                set clock [expr {$type eq "cfgflop" ? "cfg_clk" : "clk"}]
                join_chain $block $inst [nearest_flop $chain_flops($clock) $x $y]
            } else {
                $inst setDoNotTouch 1
            }
        }
    }

    set cursor_x 0
    set cursor_y 0
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        if {$cursor_x > 0 && $cursor_x + $width > $row_length} {
            set cursor_x 0
            incr cursor_y $row_height
        }
        $inst setLocation [expr {$x - $row_length / 2 + $cursor_x}] [expr {$y - $half_height + $cursor_y}]
        $inst setPlacementStatus PLACED
        incr cursor_x $width
    }
    puts [format "Spares: cluster %s at %.1f %.1f um, %d cells, routing use %.2f%s" $cluster \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $cells] $use \
        [expr {$near_config ? ", cfg_clk flops" : ""}]]
    incr cluster_index
}
global_connect
puts "Spares: $cluster_index clusters, [tcl::mathop::+ {*}[dict values $counts]] cells ([join [lmap {type count} $counts { list $type $count }] {, }])"
