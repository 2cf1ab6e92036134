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

# VSS STRAP BESIDE THE NOTCH
# The pairs are centred on the box's vertical centre line, where the notch
# begins, so the middle pair's VSS strap stands in the notch and stops below
# it, and the VSS rails above the notch ended 45 um past their last strap.
# A VSS strap is added west of the margin's VDD strap, at the pairs' own
# spacing, over the rows that the margin cuts. It is a pin like the others.
# Its mirror image about the centre line is a VDD strap over the foot, so
# that the mirrored copy's straps still fall on the other supply's.
set margin_straps {}
foreach strap $grid_straps(VDD) {
    lassign $strap sx0 sx1
    if {$sx0 > $row_end_x && $sx1 <= $notch_x} {
        lappend margin_straps $strap
    }
}
if {[llength $margin_straps] > 1} {
    error "Notch rails: [llength $margin_straps] VDD straps in the notch's margin"
}
set paired 1
if {[llength $margin_straps] == 1} {
    lassign [lindex $margin_straps 0] vdd_x0 vdd_x1 vdd_y0 vdd_y1
    set spacing {}
    foreach vss $grid_straps(VSS) {
        foreach vdd $grid_straps(VDD) {
            set gap [expr {[lindex $vss 0] - [lindex $vdd 1]}]
            if {$gap > 0 && ($spacing eq "" || $gap < $spacing)} {
                set spacing $gap
            }
        }
    }
    set x1 [expr {$vdd_x0 - $spacing}]
    set x0 [expr {$x1 - ($vdd_x1 - $vdd_x0)}]
    set x [expr {($x0 + $x1) / 2}]
    set paired 0
    foreach strap $grid_straps(VSS) {
        lassign $strap sx0 sx1
        if {$sx1 >= $x0 && $sx0 <= $notch_x} {
            set paired 1
        }
    }
}
if {!$paired} {
    set cut_rails {}
    foreach rail $grid_rails(VSS) {
        lassign $rail rx0 rx1 ry0 ry1
        if {$rx1 == $row_end_x && $rx0 <= $x0} {
            lappend cut_rails $rail
        }
    }
    if {$cut_rails eq ""} {
        error "Notch rails: no VSS rail ends at the notch's margin"
    }
    # The strap starts half its width below the lowest rail's centre, so
    # that the via stack there stays inside it.
    lassign [lindex [lsort -integer -index 2 $cut_rails] 0] rx0 rx1 ry0 ry1
    set y0 [expr {($ry0 + $ry1) / 2 - ($x1 - $x0) / 2}]
    set y1 0
    foreach strap $grid_straps(VSS) {
        set y1 [expr {max($y1, [lindex $strap 3])}]
    }

    set net [$block findNet VSS]
    set strap_wire [odb::dbSWire_create $net ROUTED]
    set topmetal1 [$tech findLayer TopMetal1]
    odb::dbSBox_create $strap_wire $topmetal1 $x0 $y0 $x1 $y1 STRIPE
    set pin [odb::dbBPin_create [$block findBTerm VSS]]
    odb::dbBox_create $pin $topmetal1 $x0 $y0 $x1 $y1
    $pin setPlacementStatus FIRM

    foreach rail $cut_rails {
        lassign $rail rx0 rx1 ry0 ry1
        set y [expr {($ry0 + $ry1) / 2}]
        foreach via $grid_stack(VSS) {
            odb::dbSBox_create $strap_wire $via $x $y STRIPE
        }
        odb::dbSBox_create $strap_wire $metal3 [expr {$x - $patch_x}] [expr {$y - $patch_y}] \
            [expr {$x + $patch_x}] [expr {$y + $patch_y}] STRIPE
    }
    puts "Notch rails: VSS strap at x [ord::dbu_to_microns $x] um, y [ord::dbu_to_microns $y0] to [ord::dbu_to_microns $y1] um, on [llength $cut_rails] VSS rails"

    # MIRROR IMAGE OVER THE FOOT
    set mirror_x0 [expr {[$die xMin] + [$die xMax] - $x1}]
    set mirror_x1 [expr {[$die xMin] + [$die xMax] - $x0}]
    set mirror_x [expr {($mirror_x0 + $mirror_x1) / 2}]
    set mirror_y0 {}
    set mirror_y1 {}
    foreach strap $grid_straps(VDD) {
        lassign $strap sx0 sx1 sy0 sy1
        if {$sx0 > $notch_x} {
            if {$mirror_y0 eq "" || $sy0 < $mirror_y0} {
                set mirror_y0 $sy0
            }
            if {$mirror_y1 eq "" || $sy1 > $mirror_y1} {
                set mirror_y1 $sy1
            }
        }
        if {$sx1 >= $mirror_x0 - $spacing && $sx0 <= $mirror_x1 + $spacing} {
            error "Notch rails: a VDD strap already stands at the mirror image"
        }
    }
    if {$mirror_y0 eq ""} {
        error "Notch rails: no VDD strap over the foot"
    }

    set foot_rails {}
    foreach rail $grid_rails(VDD) {
        lassign $rail rx0 rx1 ry0 ry1
        if {$rx0 <= $mirror_x0 && $rx1 >= $mirror_x1 && $ry0 >= $mirror_y0 && $ry1 <= $mirror_y1} {
            lappend foot_rails $rail
        }
    }
    if {$foot_rails eq ""} {
        error "Notch rails: no VDD rail crosses the mirror image"
    }

    set net [$block findNet VDD]
    set mirror_wire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $mirror_wire $topmetal1 $mirror_x0 $mirror_y0 $mirror_x1 $mirror_y1 STRIPE
    set pin [odb::dbBPin_create [$block findBTerm VDD]]
    odb::dbBox_create $pin $topmetal1 $mirror_x0 $mirror_y0 $mirror_x1 $mirror_y1
    $pin setPlacementStatus FIRM
    foreach rail $foot_rails {
        lassign $rail rx0 rx1 ry0 ry1
        set y [expr {($ry0 + $ry1) / 2}]
        foreach via $grid_stack(VDD) {
            odb::dbSBox_create $mirror_wire $via $mirror_x $y STRIPE
        }
        odb::dbSBox_create $mirror_wire $metal3 [expr {$mirror_x - $patch_x}] [expr {$y - $patch_y}] \
            [expr {$mirror_x + $patch_x}] [expr {$y + $patch_y}] STRIPE
    }
    puts "Notch rails: VDD strap at x [ord::dbu_to_microns $mirror_x] um, y [ord::dbu_to_microns $mirror_y0] to [ord::dbu_to_microns $mirror_y1] um, on [llength $foot_rails] VDD rails"
} else {
    puts "Notch rails: no VSS strap added"
}
