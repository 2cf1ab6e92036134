# CHAINS BY CLOCK
# Seven chains on clk and one on cfg_clk, so that no chain crosses a clock.
set block [ord::get_db_block]
set scan_masters [dict values $::env(SCAN_FLOPS)]
set chain_count $::env(SCAN_CHAINS)
set chain_clocks [concat [lrepeat [expr {$chain_count - 1}] clk] cfg_clk]

proc scan_flops_of {clock scan_masters} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] getName] in $scan_masters} {
            lappend flops $inst
        }
    }
    return $flops
}

# SNAKE ORDER
# Flops are taken in bands 50 um high, left to right in even bands and right
# to left in odd ones, so that neighbours in a chain are neighbours on the die.
# Bands run upward, or downward.
proc snake_order {flops {downward 0}} {
    set band_height [ord::microns_to_dbu 50]
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {$y / $band_height}]
        set along [expr {$band % 2 ? -$x : $x}]
        if {$downward} {
            set band [expr {-$band}]
        }
        lappend keyed [list $band $along [$inst getName] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
        lindex $entry 3
    }
}

proc west_to_east {flops} {
    set keyed [lmap inst $flops { list [lindex [$inst getLocation] 0] [$inst getName] $inst }]
    lmap entry [lsort -integer -index 0 [lsort -index 1 $keyed]] {
        lindex $entry 2
    }
}

# A synchronizer's first stage takes its reset from a reset port, through
# buffers that repair may have put on the port's net, and its data from a
# tie cell. It may sit in a chain but never at its end, where its output
# would also drive the scan output port.
proc port_behind_buffers {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 1
}

proc is_first_stage {inst} {
    set reset [[$inst findITerm RESET_B] getNet]
    set data [[$inst findITerm D] getNet]
    if {$reset eq "NULL" || $data eq "NULL" || ![port_behind_buffers $reset]} {
        return 0
    }
    foreach iterm [$data getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc port_net {block name} {
    [$block findBTerm $name] getNet
}

# CHAINS
# Each clk chain takes a strip of the die that holds its share of the flops.
# It runs up the strip's west half and down its east half, so that both of
# its ends lie at the bottom of the die, near the scan ports. A chain that
# started far from its port had a long input wire, whose delay the estimate
# before routing put 0.3 ns too high, and hold repair left it short.
set core_flops [west_to_east [scan_flops_of clk $scan_masters]]
set config_flops [snake_order [scan_flops_of cfg_clk $scan_masters]]
set core_chains [expr {$chain_count - 1}]
set chain_length [expr {([llength $core_flops] + $core_chains - 1) / $core_chains}]
set chains {}
for {set index 0} {$index < $core_chains} {incr index} {
    set strip [lrange $core_flops [expr {$index * $chain_length}] [expr {($index + 1) * $chain_length - 1}]]
    set half [expr {([llength $strip] + 1) / 2}]
    set upward [snake_order [lrange $strip 0 [expr {$half - 1}]]]
    set downward [snake_order [lrange $strip $half end] 1]
    lappend chains [concat $upward $downward]
}
lappend chains $config_flops

set stitched [expr {[llength $core_flops] + [llength $config_flops]}]
set all_scan_flops [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set inst
}]
if {$stitched != [llength $all_scan_flops]} {
    error "Scan: [llength $all_scan_flops] scan flops, but only $stitched are clocked by clk or cfg_clk"
}

# STITCHING
# scan_in feeds the first flop and each flop's Q the next one's SCD. The last
# Q drives scan_out in place of the tie cell that held it low.
for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    if {[is_first_stage [lindex $chain end]]} {
        set chain [linsert [lreplace $chain end end] end-1 [lindex $chain end]]
    }

    set previous [port_net $block "scan_in\[$index\]"]
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    set scan_out [port_net $block "scan_out\[$index\]"]
    foreach iterm [$scan_out getITerms] {
        set tie [$iterm getInst]
        if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
            error "Scan: scan_out\[$index\] is driven by [$tie getName], not by a tie cell"
        }
        odb::dbInst_destroy $tie
    }
    [$block findBTerm "scan_out\[$index\]"] connect [[[lindex $chain end] findITerm Q] getNet]
    odb::dbNet_destroy $scan_out
    puts "Scan: chain $index on [lindex $chain_clocks $index], [llength $chain] flops"
}
