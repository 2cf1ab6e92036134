# RAILS TO THE NOTCH-SIDE STRAPS
# Above the notch's south edge the rows stop a core margin short of the
# notch, so a TopMetal1 strap that stands in that margin crosses no rail and
# pdngen joins nothing to it, though the chip feeds it. Each Metal1 rail that
# ends there is carried on to the strap's far edge and gets the grid's own
# via stack at the crossing.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set metal1 [$tech findLayer Metal1]
set die [$block getDieArea]
set core [$block getCoreArea]
set notch_x [expr {([$die xMin] + [$die xMax]) / 2}]
set row_end_x [expr {$notch_x - ([$core xMin] - [$die xMin])}]

# The two via enclosures on Metal3 of each new stack coincide at 0.14 um2,
# under the layer's 0.144 um2, so a patch a little wider joins them.
set metal3 [$tech findLayer Metal3]
set patch_x [ord::microns_to_dbu 0.38]
set patch_y [ord::microns_to_dbu 0.10]

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    set rails {}
    set stacks [dict create]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via ne "NULL"} {
                    dict lappend stacks "[expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]" $via
                }
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer eq "TopMetal1" && [$box getDY] > [$box getDX]} {
                lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            } elseif {$layer eq "Metal1"} {
                lappend rails [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            }
        }
    }

    # The via stack from Metal1 to TopMetal1, as pdngen placed it at the
    # other crossings
    set stack {}
    dict for {place vias} $stacks {
        if {[llength $vias] > [llength $stack]} {
            set stack $vias
        }
    }
    set stack [lsort -command {apply {{a b} {
        expr {[[$a getBottomLayer] getRoutingLevel] - [[$b getBottomLayer] getRoutingLevel]}
    }}} $stack]
    if {[[[lindex $stack 0] getBottomLayer] getName] ne "Metal1" || [[[lindex $stack end] getTopLayer] getName] ne "TopMetal1"} {
        error "Notch rails: no via stack from Metal1 to TopMetal1 on $net_name"
    }

    # Only the rows that the notch's margin cuts end at row_end_x, and only a
    # strap inside that margin is carried to.
    set extended 0
    set stubs NULL
    foreach rail [lsort -unique $rails] {
        lassign $rail x0 x1 y0 y1
        if {$x1 != $row_end_x} {
            continue
        }
        foreach strap $straps {
            lassign $strap sx0 sx1 sy0 sy1
            if {$sx0 <= $x1 || $sx1 > $notch_x || $sy0 > $y0 || $sy1 < $y1} {
                continue
            }
            if {$stubs eq "NULL"} {
                set stubs [odb::dbSWire_create $net ROUTED]
            }
            set x [expr {($sx0 + $sx1) / 2}]
            set y [expr {($y0 + $y1) / 2}]
            odb::dbSBox_create $stubs $metal1 $x1 $y0 $sx1 $y1 STRIPE
            foreach via $stack {
                odb::dbSBox_create $stubs $via $x $y STRIPE
            }
            odb::dbSBox_create $stubs $metal3 [expr {$x - $patch_x}] [expr {$y - $patch_y}] \
                [expr {$x + $patch_x}] [expr {$y + $patch_y}] STRIPE
            incr extended
        }
    }
    puts "Notch rails: $extended $net_name rails carried to a strap past the row ends"
    set grid_straps($net_name) $straps
    set grid_rails($net_name) [lsort -unique $rails]
    set grid_stack($net_name) $stack
}

# STRAPS AT SPLIT PAIRS
# Where rows end between the two straps of a pair, one supply's rails reach
# a strap a few um from their ends and the other's hang on to the next pair,
# 50 um or more away: above the notch, whose margin holds the middle pair's
# VDD strap while its VSS strap stands in the notch, and beside the bank
# SRAMs, whose west edge falls between a pair. A strap of the short supply is
# added on the rows' side of the reaching strap, at the pairs' own spacing,
# over those rows and with the grid's via stack on each of their rails. Its
# mirror image about the centre line carries the other supply, so that the
# mirrored copy's straps still fall on the other supply's lines; over the
# notch that image moves down to the foot. Each added strap is a pin.
proc add_strap {block net layer x0 y0 x1 y1 stack rails metal3 patch_x patch_y} {
    set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
    odb::dbSBox_create $wire $layer $x0 $y0 $x1 $y1 STRIPE
    set pin [odb::dbBPin_create [$block findBTerm $net]]
    odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
    $pin setPlacementStatus FIRM
    set x [expr {($x0 + $x1) / 2}]
    set count 0
    foreach rail $rails {
        lassign $rail rx0 rx1 ry0 ry1
        if {$rx0 > $x0 || $rx1 < $x1 || $ry0 < $y0 || $ry1 > $y1} {
            continue
        }
        set y [expr {($ry0 + $ry1) / 2}]
        foreach via $stack {
            odb::dbSBox_create $wire $via $x $y STRIPE
        }
        odb::dbSBox_create $wire $metal3 [expr {$x - $patch_x}] [expr {$y - $patch_y}] \
            [expr {$x + $patch_x}] [expr {$y + $patch_y}] STRIPE
        incr count
    }
    if {$count == 0} {
        error "Notch rails: the $net strap at x [ord::dbu_to_microns $x] um crosses no rail"
    }
    puts "Notch rails: $net strap added at x [ord::dbu_to_microns $x] um, y [ord::dbu_to_microns $y0] to [ord::dbu_to_microns $y1] um, on $count rails"
}

set topmetal1 [$tech findLayer TopMetal1]
set width [expr {[lindex $grid_straps(VDD) 0 1] - [lindex $grid_straps(VDD) 0 0]}]
set spacing {}
foreach vss $grid_straps(VSS) {
    foreach vdd $grid_straps(VDD) {
        set gap [expr {[lindex $vss 0] - [lindex $vdd 1]}]
        if {$gap > 0 && ($spacing eq "" || $gap < $spacing)} {
            set spacing $gap
        }
    }
}
set step [expr {$width + $spacing}]
set mirror_sum [expr {[$die xMin] + [$die xMax]}]
set notch_y [expr {([$die yMin] + [$die yMax]) / 2}]

# Each pair holds VDD west and VSS east. Rows that end east of a pair's VDD
# strap and short of its VSS strap miss VSS there; rows that start west of a
# pair's VSS strap and past its VDD strap miss VDD.
set added {}
foreach {short reaching side} {VSS VDD east VDD VSS west} {
    foreach strap $grid_straps($reaching) {
        lassign $strap sx0 sx1 sy0 sy1
        if {$side eq "east"} {
            set new_x0 [expr {$sx0 - $step}]
            set partner_x0 [expr {$sx0 + $step}]
        } else {
            set new_x0 [expr {$sx0 + $step}]
            set partner_x0 [expr {$sx0 - $step}]
        }
        set new_x1 [expr {$new_x0 + $width}]
        set partner_x1 [expr {$partner_x0 + $width}]
        set rails {}
        foreach rail $grid_rails($short) {
            lassign $rail rx0 rx1 ry0 ry1
            if {$ry0 < $sy0 || $ry1 > $sy1 || $rx0 > $new_x0 || $rx1 < $new_x1} {
                continue
            }
            # The margin's VDD strap reaches the cut rows through the stubs above.
            set stubbed [expr {$rx1 == $row_end_x && $sx0 > $row_end_x && $sx1 <= $notch_x}]
            if {$side eq "east" && ($rx1 >= $sx1 || $stubbed) && $rx1 < $partner_x0
                || $side eq "west" && $rx0 <= $sx0 && $rx0 > $partner_x1} {
                lappend rails $rail
            }
        }
        if {$rails eq ""} {
            continue
        }
        set rails [lsort -integer -index 2 $rails]
        set half [expr {$width / 2}]
        set y0 [expr {([lindex $rails 0 2] + [lindex $rails 0 3]) / 2 - $half}]
        set y1 [expr {([lindex $rails end 2] + [lindex $rails end 3]) / 2 + $half}]
        lappend added [list $short $new_x0 $y0 $new_x1 $y1 $rails]
    }
}

foreach strap $added {
    lassign $strap net x0 y0 x1 y1 rails
    set other [expr {$net eq "VSS" ? "VDD" : "VSS"}]
    foreach existing [concat $grid_straps(VDD) $grid_straps(VSS)] {
        lassign $existing ex0 ex1 ey0 ey1
        if {$ex1 > $x0 - $spacing && $ex0 < $x1 + $spacing && $ey1 > $y0 && $ey0 < $y1} {
            error "Notch rails: the $net strap at x [ord::dbu_to_microns $x0] um meets a strap of the grid"
        }
    }
    add_strap $block $net $topmetal1 $x0 $y0 $x1 $y1 $grid_stack($net) $rails $metal3 $patch_x $patch_y

    # MIRROR IMAGE
    set mirror_x0 [expr {$mirror_sum - $x1}]
    set mirror_x1 [expr {$mirror_sum - $x0}]
    set taken 0
    foreach existing $grid_straps($other) {
        if {[lindex $existing 0] == $mirror_x0 && [lindex $existing 1] == $mirror_x1} {
            set taken 1
        }
    }
    if {$taken} {
        continue
    }
    set mirror_y0 $y0
    set mirror_y1 $y1
    if {$mirror_x1 > $notch_x && $mirror_y1 > $notch_y} {
        set mirror_y0 {}
        foreach existing $grid_straps($other) {
            lassign $existing ex0 ex1 ey0 ey1
            if {$ex0 > $notch_x} {
                if {$mirror_y0 eq "" || $ey0 < $mirror_y0} {
                    set mirror_y0 $ey0
                    set mirror_y1 $ey1
                }
            }
        }
        if {$mirror_y0 eq ""} {
            error "Notch rails: no $other strap over the foot"
        }
    }
    foreach existing [concat $grid_straps(VDD) $grid_straps(VSS)] {
        lassign $existing ex0 ex1 ey0 ey1
        if {$ex1 > $mirror_x0 - $spacing && $ex0 < $mirror_x1 + $spacing && $ey1 > $mirror_y0 && $ey0 < $mirror_y1} {
            error "Notch rails: the mirror image at x [ord::dbu_to_microns $mirror_x0] um meets a strap of the grid"
        }
    }
    add_strap $block $other $topmetal1 $mirror_x0 $mirror_y0 $mirror_x1 $mirror_y1 $grid_stack($other) \
        $grid_rails($other) $metal3 $patch_x $patch_y
}
puts "Notch rails: [llength $added] split pairs mended"
