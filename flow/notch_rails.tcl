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
}
