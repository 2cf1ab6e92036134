# SCAN FLOPS
# A flop and its scan twin differ in pins, so the flop is made again under its
# own name with the twin's master and takes over its nets. This runs before
# the power grid is built, since the swap crashes once it is.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set twins {}
foreach {flop twin} $::env(SCAN_FLOPS) {
    dict set twins $flop [$db findMaster $twin]
}

set flops [lmap inst [$block getInsts] {
    if {![dict exists $twins [[$inst getMaster] getName]]} continue
    set inst
}]

foreach flop $flops {
    set name [$flop getName]
    set twin [dict get $twins [[$flop getMaster] getName]]
    set nets {}
    foreach iterm [$flop getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $flop
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
}

# Every SCE pin hangs on scan_en, which the resize step buffers to the fanout
# limit like any other net.

puts "Scan: [llength $flops] flops replaced by their scan twins"
