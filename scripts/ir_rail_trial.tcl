# RAILS CARRIED TO THE NOTCH-SIDE STRAP
# A trial, never part of the flow: sourced into a copy of the sign-off's own
# IR script for VDD (ir/VDD.tcl of a sign-off run), after it sets the layer
# resistances, so that it uses that script's block, tech and net. It changes
# the database in memory only. Every Metal1 rail of the net in the upper half
# that ends at the row end is carried on to the far edge of the TopMetal1
# strap at x 1005.88 um, and gets the grid's own via stack there, as the
# rails of the lower half have it.
set strap_x [ord::microns_to_dbu 1005.88]
set strap_far [ord::microns_to_dbu 1008.38]
set row_end [ord::microns_to_dbu 1000.80]
set half_y [ord::microns_to_dbu 714.42]

set stack {}
foreach name {via1_2_5000_440_1_2_410_410 via2_3_5000_440_1_2_410_410 via3_4_5000_440_1_2_410_410
              via4_5_5000_440_1_2_410_410 via5_6_5000_440_1_2_840_840} {
    set via [$block findVia $name]
    if {$via eq "NULL"} {
        error "no via $name in the database"
    }
    lappend stack $via
}

set rails {}
foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal1"} {
            continue
        }
        if {[$box xMax] == $row_end && [$box yMin] > $half_y} {
            lappend rails [list [$box yMin] [$box yMax]]
        }
    }
}
set rails [lsort -unique $rails]

set stubs [odb::dbSWire_create $net ROUTED]
set metal1 [$tech findLayer Metal1]
foreach rail $rails {
    lassign $rail y_low y_high
    odb::dbSBox_create $stubs $metal1 $row_end $y_low $strap_far $y_high STRIPE
    foreach via $stack {
        odb::dbSBox_create $stubs $via $strap_x [expr {($y_low + $y_high) / 2}] STRIPE
    }
}
puts "Trial: [llength $rails] rails of $::so::net carried to the strap at x 1005.88 um"
