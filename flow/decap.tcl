# DECOUPLING
# Decap cells go into the free row space after global routing and before
# detailed routing, so that the router keeps its Metal1 clear of them (rule
# M1.b). Slots next to the switching are taken first, until the target
# capacitance is placed. Plain fill takes the rest of the rows after routing.
set block [ord::get_db_block]
set target_ff [expr {$::env(DECAP_TARGET_PF) * 1000.0}]
set site_width [[lindex [$block getRows] 0] getSite]
set site_width [$site_width getWidth]
set ::decap_reach [ord::microns_to_dbu $::env(DECAP_REACH)]
set ::decap_sram_reach [ord::microns_to_dbu $::env(DECAP_SRAM_REACH)]
set dense_flops $::env(DECAP_DENSE_FLOPS)

set decap_masters {}
foreach {name capacitance} $::env(DECAP_CELLS) {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "Decap: no cell $name in the libraries"
    }
    lappend decap_masters [list $name $master [expr {[$master getWidth] / $site_width}] $capacitance]
}
set decap_masters [lsort -integer -decreasing -index 2 $decap_masters]

# SWITCHING
# Clock gates and clock buffers, flops and the SRAMs, counted in square bins
# as wide as the reach of a decap cell.
proc bin_key {x y} {
    return "[expr {$x / $::decap_reach}],[expr {$y / $::decap_reach}]"
}

proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

set flops [dict create]
foreach cell [all_registers -edge_triggered -cells] {
    dict set flops [[sta::sta_to_db_inst $cell] getName] 1
}

set clock_bins [dict create]
set flop_bins [dict create]
set ::decap_macros {}
set occupied [dict create]
set used_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set used_area [expr {$used_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
    if {[$master isBlock]} {
        lappend ::decap_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
    }
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[string match *lgcp* [$master getName]] || [drives_clock $inst]} {
        dict incr clock_bins [bin_key $center_x $center_y]
    } elseif {[dict exists $flops [$inst getName]]} {
        dict incr flop_bins [bin_key $center_x $center_y]
    }
}

# No decap goes under an SRAM or into a hard keep-out (the SRAMs' own and
# the notch), which the placement check holds fill cells to as well.
set keep_outs $::decap_macros
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc near_count {bins x y} {
    set total 0
    set column [expr {$x / $::decap_reach}]
    set row [expr {$y / $::decap_reach}]
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key "[expr {$column + $dx}],[expr {$row + $dy}]"
            if {[dict exists $bins $key]} {
                incr total [dict get $bins $key]
            }
        }
    }
    return $total
}

proc near_macro {x y} {
    set reach $::decap_sram_reach
    foreach macro $::decap_macros {
        lassign $macro x0 y0 x1 y1
        if {$x > $x0 - $reach && $x < $x1 + $reach && $y > $y0 - $reach && $y < $y1 + $reach} {
            return 1
        }
    }
    return 0
}

# SLOTS
# Each gap in a row is cut into the widest decap cells that fit, from its
# west end. A slot is ranked by what switches within reach of it. The SRAMs
# come second because their keep-outs hold no decap, so only the rows around
# them can.
set classes {clock sram flops other}
set slots {}
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_y [$row_box yMin]
    set row_top [$row_box yMax]
    set taken {}
    if {[dict exists $occupied $row_y]} {
        set taken [dict get $occupied $row_y]
    }
    foreach keep_out $keep_outs {
        lassign $keep_out x0 y0 x1 y1
        if {$y0 < $row_top && $y1 > $row_y} {
            lappend taken [list $x0 $x1]
        }
    }
    set cursor [$row_box xMin]
    lappend taken [list [$row_box xMax] [$row_box xMax]]
    foreach piece [lsort -integer -index 0 $taken] {
        lassign $piece start end
        set free [expr {(min($start, [$row_box xMax]) - $cursor) / $site_width}]
        while {$free > 0} {
            set fitted 0
            foreach entry $decap_masters {
                lassign $entry name master width capacitance
                if {$width <= $free} {
                    set x $cursor
                    set center_x [expr {$x + $width * $site_width / 2}]
                    set center_y [expr {($row_y + $row_top) / 2}]
                    set clocks [near_count $clock_bins $center_x $center_y]
                    set flops [near_count $flop_bins $center_x $center_y]
                    if {$clocks > 0} {
                        set class clock
                        set weight $clocks
                    } elseif {[near_macro $center_x $center_y]} {
                        set class sram
                        set weight 0
                    } elseif {$flops >= $dense_flops} {
                        set class flops
                        set weight $flops
                    } else {
                        set class other
                        set weight $flops
                    }
                    lappend slots [list [lsearch $classes $class] $weight $row_y $x $name $capacitance $row]
                    set cursor [expr {$cursor + $width * $site_width}]
                    set free [expr {$free - $width}]
                    set fitted 1
                    break
                }
            }
            if {!$fitted} {
                set cursor [expr {$cursor + $free * $site_width}]
                set free 0
            }
        }
        set cursor [expr {max($cursor, $end)}]
        set offset [expr {($cursor - [$row_box xMin]) % $site_width}]
        if {$offset} {
            set cursor [expr {$cursor + $site_width - $offset}]
        }
    }
}

# PLACEMENT
set slots [lsort -integer -index 0 [lsort -integer -decreasing -index 1 [lsort -integer -index 2 [lsort -integer -index 3 $slots]]]]
set placed_ff 0.0
set index 0
set tally [dict create]
set corner_x [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set corner_y [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
foreach slot $slots {
    if {$placed_ff >= $target_ff} {
        break
    }
    lassign $slot class weight row_y x name capacitance row
    set master [[ord::get_db] findMaster $name]
    set inst [odb::dbInst_create $block $master DECAP_$index]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    set placed_ff [expr {$placed_ff + $capacitance}]
    incr index

    if {$x >= $corner_x} {
        set region foot
    } elseif {$row_y >= $corner_y} {
        set region "west arm, north"
    } else {
        set region "west arm, south"
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    foreach key [list "by switching: [lindex $classes $class]" "by region: $region" total] {
        dict incr tally "$key,$name"
        dict set tally "$key,cap" [expr {([dict exists $tally "$key,cap"] ? [dict get $tally "$key,cap"] : 0.0) + $capacitance}]
        dict set tally "$key,area" [expr {([dict exists $tally "$key,area"] ? [dict get $tally "$key,area"] : 0.0) + $area}]
    }
}
global_connect

# REPORT
set names [lmap entry $decap_masters { lindex $entry 0 }]
set lines [list [format "%-28s %10s %10s %12s %12s" group {*}$names "capacitance" "area"] \
    [format "%-28s %10s %10s %12s %12s" "" cells cells pF um2]]
set groups [concat [lmap class $classes { string cat "by switching: " $class }] \
    {"by region: west arm, north" "by region: west arm, south" "by region: foot" total}]
foreach group $groups {
    set counts [lmap name $names { expr {[dict exists $tally "$group,$name"] ? [dict get $tally "$group,$name"] : 0} }]
    set capacitance [expr {[dict exists $tally "$group,cap"] ? [dict get $tally "$group,cap"] / 1000.0 : 0.0}]
    set area [expr {[dict exists $tally "$group,area"] ? [dict get $tally "$group,area"] : 0.0}]
    lappend lines [format "%-28s %10d %10d %12.1f %12.0f" $group {*}$counts $capacitance $area]
}
lappend lines [format "target %.1f pF, placed %.1f pF in %d cells, %d slots left to plain fill" \
    [expr {$target_ff / 1000.0}] [expr {$placed_ff / 1000.0}] $index [expr {[llength $slots] - $index}]]
set die [$block getDieArea]
set l_area [expr {0.75 * [ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]
set decap_area [dict get $tally total,area]
lappend lines [format "utilization over the L: cells and macros %.1f%%, decap %.1f%%, together %.1f%%" \
    [expr {100 * $used_area / $l_area}] [expr {100 * $decap_area / $l_area}] \
    [expr {100 * ($used_area + $decap_area) / $l_area}]]
if {$placed_ff < $target_ff} {
    lappend lines "DECAP SHORT: the rows hold [format %.1f [expr {$placed_ff / 1000.0}]] pF, less than the target"
}
set report [open $::env(REPORTS_DIR)/5_decap.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
