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

# CLOCK GATE TEST ENABLES
# Gates that synthesis infers come with the test enable tied low. Each one
# takes scan_en instead, so that every gate is open while the chains shift, and
# a tie cell left without a load goes.
set gates [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set inst
}]

set moved 0
set tie_nets {}
foreach gate $gates {
    set test_enable [$gate findITerm SCE]
    set tie_net [$test_enable getNet]
    if {$tie_net eq $scan_enable} continue
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr moved
    if {$tie_net ne "NULL" && $tie_net ni $tie_nets} {
        lappend tie_nets $tie_net
    }
}

foreach tie_net $tie_nets {
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
    }
}

puts "Scan: test enables of $moved clock gates moved to scan_en"
