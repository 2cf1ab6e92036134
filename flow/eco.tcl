# ECO ON THE ROUTED DATABASE
# Copies the cones that flow/eco_cones.tcl wrote into the routed release
# database, with every cell that was there locked in place, and routes only
# what changed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 0_start.odb 0_start.sdc
source $::env(ECO_FLOW_DIR)/eco_common.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(ECO_PREFIX)
set max_fanout 8
set report [open $::env(ECO_REPORT) w]

proc note {text} {
    puts "ECO: $text"
    puts $::report $text
}

proc location {inst} {
    if {[info exists ::target] && [dict exists $::target [$inst getName]] && [$inst getPlacementStatus] eq "NONE"} {
        return [dict get $::target [$inst getName]]
    }
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc centre {places} {
    set sum_x 0
    set sum_y 0
    foreach place $places {
        incr sum_x [lindex $place 0]
        incr sum_y [lindex $place 1]
    }
    list [expr {$sum_x / max(1, [llength $places])}] [expr {$sum_y / max(1, [llength $places])}]
}

proc sink_count {net} {
    llength [lsearch -all -inline -not [lmap iterm [$net getITerms] { $iterm isInputSignal }] 0]
}

# START
set start_insts {}
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] [$inst getPlacementStatus]
}
set touched {}

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

proc connect {iterm net} {
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

set decap_capacitance {}
foreach {master capacitance} $::env(DECAP_CELLS) {
    dict set decap_capacitance $master $capacitance
}

proc decap_picofarads {block} {
    set total 0.0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $::decap_capacitance $master]} {
            set total [expr {$total + [dict get $::decap_capacitance $master] / 1000.0}]
        }
    }
    return $total
}
set decap_before [decap_picofarads $block]

# PLAIN FILL
# Only the plain fill cells go, by master. The decap cells share their LEF
# class and stay where they are.
set removed_fill 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
        odb::dbInst_destroy $inst
        incr removed_fill
    }
}
note "plain fill cells taken out: $removed_fill"

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# PATCH
set cones {}
set file [open $::env(ECO_CONES)]
foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend cones $line
}
close $file

set scan_twins {}
foreach {flop twin} $::env(SCAN_FLOPS) {
    dict set scan_twins $flop $twin
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "ECO: net $name is already in the database"
    }
    set net [odb::dbNet_create $::block $name]
    touch $net
    return $net
}

proc new_inst {master_name name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "ECO: no master $master_name"
    }
    if {[$::block findInst $name] ne "NULL"} {
        error "ECO: $name is already in the database"
    }
    odb::dbInst_create $::block $master $name
}

# Nets that the copied cells drive. A new register's output keeps its name.
set new_insts {}
set net_of {}
foreach entry $cones {
    switch [lindex $entry 0] {
        register {
            lassign $entry - kind name master clock pins
            if {$kind eq "new"} {
                if {[dict exists $scan_twins $master]} {
                    set master [dict get $scan_twins $master]
                }
                dict set new_insts $name [new_inst $master $name]
            }
        }
        cell {
            lassign $entry - name master pins
            dict set new_insts $prefix$name [new_inst $master $prefix$name]
        }
    }
}
foreach entry $cones {
    if {[lindex $entry 0] eq "register" && [lindex $entry 1] eq "changed"} continue
    set is_register [expr {[lindex $entry 0] eq "register"}]
    set name [expr {$is_register ? [lindex $entry 2] : "$prefix[lindex $entry 1]"}]
    set inst [dict get $new_insts $name]
    foreach {pin reference} [lindex $entry end] {
        if {[lindex $reference 0] ne "net" || ![[$inst findITerm $pin] isOutputSignal]} continue
        set source_net [lindex $reference 1]
        dict set net_of $source_net [new_net $prefix$source_net]
    }
}

# Each tie gets a cell of its own beside its load, as the flow gives them.
set tie_count 0
proc tie_net {master pin} {
    set name "${::prefix}tie_$::tie_count"
    incr ::tie_count
    set tie [new_inst $master $name]
    set net [new_net ${name}_net]
    [$tie findITerm $pin] connect $net
    dict set ::new_insts $name $tie
    return $net
}

# References start on the net at the root of their buffer tree, and move to
# a leaf near their load once the new cells have places.
proc start_net {reference} {
    switch [lindex $reference 0] {
        net {
            if {![dict exists $::net_of [lindex $reference 1]]} {
                error "ECO: no copied cell drives [lindex $reference 1]"
            }
            return [dict get $::net_of [lindex $reference 1]]
        }
        output {
            lassign $reference - name pin
            if {[dict exists $::new_insts $name]} {
                return [[[dict get $::new_insts $name] findITerm $pin] getNet]
            }
            set inst [$::block findInst $name]
            if {$inst eq "NULL"} {
                error "ECO: register $name is not in the database"
            }
            return [buffer_root [[$inst findITerm $pin] getNet]]
        }
        pin {
            lassign $reference - name pin
            set inst [$::block findInst $name]
            if {$inst eq "NULL"} {
                error "ECO: register $name is not in the database"
            }
            return [buffer_root [[$inst findITerm $pin] getNet]]
        }
        port {
            return [[$::block findBTerm [lindex $reference 1]] getNet]
        }
        tie {
            return [tie_net [lindex $reference 1] [lindex $reference 2]]
        }
        clip {
            lassign $reference - bank value
            return [clip_net $bank $value]
        }
    }
    error "ECO: unknown reference $reference"
}

# CLIP NETS
# The event registers read the bank's clip net through one buffer, so the
# accumulate loop gains one load and none of its logic is copied.
set clip_buffers {}
proc clip_net {bank value} {
    if {[dict exists $::clip_buffers $bank,$value]} {
        return [[[dict get $::clip_buffers $bank,$value] findITerm X] getNet]
    }
    set name "${::prefix}clip_bank${bank}_$value"
    set buffer [new_inst sg13g2_buf_1 $name]
    dict set ::new_insts $name $buffer
    set net [new_net ${name}_net]
    [$buffer findITerm X] connect $net
    dict set ::clip_buffers $bank,$value $buffer
    return $net
}

# Outputs first, so that every input finds its net.
proc cone_inst {entry} {
    if {[lindex $entry 0] eq "cell"} {
        return [dict get $::new_insts $::prefix[lindex $entry 1]]
    }
    set name [lindex $entry 2]
    if {[lindex $entry 1] eq "new"} {
        return [dict get $::new_insts $name]
    }
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: changed register $name is not in the database"
    }
    return $inst
}

foreach entry $cones {
    set inst [cone_inst $entry]
    foreach {pin reference} [lindex $entry end] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "ECO: [$inst getName] has no pin $pin"
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
            connect $iterm [dict get $net_of [lindex $reference 1]]
        }
    }
}

set changed_count 0
set registers {}
foreach entry $cones {
    set inst [cone_inst $entry]
    if {[lindex $entry 0] eq "register"} {
        if {[lindex $entry 1] eq "changed"} {
            incr changed_count
        } else {
            lappend registers $inst [lindex $entry 4]
        }
    }
    foreach {pin reference} [lindex $entry end] {
        set iterm [$inst findITerm $pin]
        if {![$iterm isOutputSignal]} {
            connect $iterm [start_net $reference]
        }
    }
}
note "registers added: [expr {[llength $registers] / 2}], changed: $changed_count, logic cells copied: [llength [lsearch -all $cones cell*]]"

# DEAD CONES
# Logic that drives nothing once the changed registers read their new cones
# goes, and so do the antenna diodes on its nets.
proc drives_nothing {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && ([sink_count $net] > 0 || [llength [$net getBTerms]] > 0)} {
            return 0
        }
    }
    expr {$outputs > 0}
}

set removed {}
set candidates {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [net_driver $net] ne "NULL"} {
        lappend candidates [[[net_driver $net] getInst] getName]
    }
}
while {[llength $candidates] > 0} {
    set next {}
    foreach name [lsort -unique $candidates] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [dict exists $new_insts [$inst getName]] || [is_register $inst] || [[$inst getMaster] isBlock]
            || ![drives_nothing $inst]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
            touch $net
            if {[$iterm isInputSignal] && [net_driver $net] ne "NULL"} {
                lappend next [[[net_driver $net] getInst] getName]
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    set candidates $next
}

# Nets left with no driver, or with antenna diodes alone, go too.
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0 || [net_driver $net] ne "NULL"} continue
    set loads [lmap iterm [$net getITerms] { $iterm getInst }]
    set diodes [lmap inst $loads { expr {[string match sg13g2_antenna* [[$inst getMaster] getName]] ? $inst : [continue]} }]
    if {[llength $diodes] != [llength $loads]} continue
    foreach diode $diodes {
        lappend removed [$diode getName]
        odb::dbInst_destroy $diode
    }
    odb::dbNet_destroy $net
}
note "cells removed with the cones that no longer drive anything: [llength $removed]"
set out [open $::env(ECO_REMOVED) w]
puts $out [join [lsort $removed] "\n"]
close $out

# PLACES
# Each new cell starts where the cells it connects to are, averaged over its
# data nets of up to twelve pins, and the estimate is repeated so that cells
# joined only to new cells follow them. Resets, scan and clocks are joined to
# their trees only once the cells have places.
set target {}
set new_list [dict values $new_insts]
foreach inst $new_list {
    dict set target [$inst getName] {}
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_list {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 12} continue
            if {[[$iterm getMTerm] getName] in {RESET_B SCE SCD CLK} || [string match "${prefix}tie_*" [$net getName]]} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                set other_name [$other_inst getName]
                if {[dict exists $target $other_name]} {
                    set place [dict get $target $other_name]
                    if {$place eq ""} continue
                } else {
                    set place [location $other_inst]
                }
                incr sum_x [lindex $place 0]
                incr sum_y [lindex $place 1]
                incr count
            }
        }
        if {$count > 0} {
            dict set target [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
# A cell on wide nets or ties alone goes to the cells on its nets.
foreach inst $new_list {
    if {[dict get $target [$inst getName]] ne ""} continue
    set places {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            if {[dict exists $target [$other_inst getName]]} {
                if {[dict get $target [$other_inst getName]] ne ""} {
                    lappend places [dict get $target [$other_inst getName]]
                }
            } else {
                lappend places [location $other_inst]
            }
        }
    }
    if {[llength $places] == 0} {
        error "ECO: no place found for [$inst getName]"
    }
    dict set target [$inst getName] [centre $places]
}

# No target may lie under a macro or its keep-out, where no row is free.
set keep_outs {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set step [expr {[$block getDbUnitsPerMicron] * 2}]
foreach inst $new_list {
    lassign [dict get $target [$inst getName]] x y
    for {set round 0} {$round < 4} {incr round} {
        set inside 0
        foreach box $keep_outs {
            lassign $box x0 y0 x1 y1
            if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
            set inside 1
            set exits [list [list [expr {$x - $x0}] [expr {$x0 - $step}] $y] [list [expr {$x1 - $x}] [expr {$x1 + $step}] $y] \
                           [list [expr {$y - $y0}] $x [expr {$y0 - $step}]] [list [expr {$y1 - $y}] $x [expr {$y1 + $step}]]]
            lassign [lindex [lsort -integer -index 0 $exits] 0] - x y
        }
        if {!$inside} break
    }
    dict set target [$inst getName] [list $x $y]
}

# SLOTS
# The rows are read as intervals: cells that stay, macros and hard keep-outs
# are walls, decap cells can give way. A new cell takes the free stretch of
# a row nearest to its place, plain fill sites first; where only decap cells
# leave room nearby, it takes their place, and they go to the nearest free
# stretch afterwards, so the decap capacitance stays.
set unit [$block getDbUnitsPerMicron]

proc place_of {inst} {
    if {[dict exists $::target [$inst getName]]} {
        return [dict get $::target [$inst getName]]
    }
    location $inst
}

proc read_rows {skip} {
    set ::rows {}
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set site [$row getSite]
        dict set ::rows [$box yMin] [list [$box xMin] [$box xMax] [$site getWidth] [$row getOrient]]
        set ::row_height [$site getHeight]
    }
    set ::row_ys [lsort -integer [dict keys $::rows]]
    set ::walls {}
    set ::decaps {}
    foreach y $::row_ys {
        dict set ::walls $y {}
        dict set ::decaps $y {}
    }
    foreach inst [$::block getInsts] {
        if {![$inst isPlaced] || [dict exists $skip [$inst getName]]} continue
        set box [$inst getBBox]
        set kind [expr {[dict exists $::decap_capacitance [[$inst getMaster] getName]] ? "decaps" : "walls"}]
        add_interval $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]
    }
    foreach blockage [$::block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        add_interval walls [$box xMin] [$box yMin] [$box xMax] [$box yMax] ""
    }
    foreach y $::row_ys {
        dict set ::walls $y [lsort -integer -index 0 [dict get $::walls $y]]
        dict set ::decaps $y [lsort -integer -index 0 [dict get $::decaps $y]]
    }
}

proc add_interval {kind x0 y0 x1 y1 name} {
    foreach y $::row_ys {
        if {$y + $::row_height <= $y0 || $y >= $y1} continue
        dict lappend ::$kind $y [list $x0 $x1 $name]
    }
}

# Free stretches of a row between x0 and x1 that avoid the walls, and, when
# asked, the decap cells as well.
proc stretches {y x0 x1 avoid_decaps} {
    lassign [dict get $::rows $y] row_x0 row_x1
    set lower [expr {max($x0, $row_x0)}]
    set upper [expr {min($x1, $row_x1)}]
    set blocked [dict get $::walls $y]
    if {$avoid_decaps} {
        set blocked [lsort -integer -index 0 [concat $blocked [dict get $::decaps $y]]]
    }
    set free {}
    set cursor $lower
    foreach interval $blocked {
        lassign $interval start stop
        if {$stop <= $cursor} continue
        if {$start >= $upper} break
        if {$start > $cursor} {
            lappend free [list $cursor $start]
        }
        set cursor [expr {max($cursor, $stop)}]
    }
    if {$cursor < $upper} {
        lappend free [list $cursor $upper]
    }
    return $free
}

# The best slot for a width near a place: a list of x, row y and cost, or "".
proc find_slot {width place reach_x reach_rows decap_penalty allow_decaps} {
    lassign $place place_x place_y
    lassign {"" "" ""} best_x best_y best_cost
    foreach y $::row_ys {
        if {abs($y - $place_y) > $reach_rows * $::row_height} continue
        lassign [dict get $::rows $y] row_x0 row_x1 site_width
        foreach avoid [expr {$allow_decaps ? {1 0} : {1}}] {
            set penalty [expr {$avoid ? 0 : $decap_penalty}]
            foreach stretch [stretches $y [expr {$place_x - $reach_x}] [expr {$place_x + $reach_x}] $avoid] {
                lassign $stretch start stop
                set first [expr {$row_x0 + (($start - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
                set last [expr {$row_x0 + (($stop - $width - $row_x0) / $site_width) * $site_width}]
                if {$last < $first} continue
                set wanted [expr {$place_x - $width / 2}]
                set x [expr {$row_x0 + (($wanted - $row_x0) / $site_width) * $site_width}]
                set x [expr {min(max($x, $first), $last)}]
                set cost [expr {abs($x + $width / 2 - $place_x) + abs($y + $::row_height / 2 - $place_y) + $penalty}]
                if {$best_cost eq "" || $cost < $best_cost} {
                    lassign [list $x $y $cost] best_x best_y best_cost
                }
            }
        }
    }
    if {$best_x eq ""} {
        return ""
    }
    list $best_x $best_y $best_cost
}

proc take_slot {inst x y} {
    lassign [dict get $::rows $y] - - - orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x1 [expr {$x + [[$inst getMaster] getWidth]}]
    dict set ::walls $y [lsort -integer -index 0 [concat [dict get $::walls $y] [list [list $x $x1 [$inst getName]]]]]

    # Decap cells under the slot give way.
    set kept {}
    set displaced {}
    foreach interval [dict get $::decaps $y] {
        lassign $interval start stop name
        if {$stop <= $x || $start >= $x1} {
            lappend kept $interval
        } else {
            lappend displaced $name
        }
    }
    dict set ::decaps $y $kept
    return $displaced
}

set moved_decaps {}
proc legalize {insts} {
    set skip {}
    foreach inst $insts {
        dict set skip [$inst getName] 1
    }
    read_rows $skip
    set reach [expr {60 * $::unit}]
    set penalty [expr {10 * $::unit}]
    set farthest 0
    set displaced {}
    foreach inst $insts {
        set width [[$inst getMaster] getWidth]
        set place [place_of $inst]
        set slot [find_slot $width $place $reach 15 $penalty 1]
        if {$slot eq ""} {
            set slot [find_slot $width $place [expr {10 * $reach}] 100 $penalty 1]
        }
        if {$slot eq ""} {
            error "ECO: no slot for [$inst getName]"
        }
        lassign $slot x y
        foreach name [take_slot $inst $x $y] {
            lappend displaced $name
        }
        set farthest [expr {max($farthest, [distance [location $inst] $place])}]
    }

    # DISPLACED DECAP CELLS
    set decap_farthest 0
    foreach name $displaced {
        set decap [$::block findInst $name]
        set place [location $decap]
        $decap setPlacementStatus PLACED
        set slot [find_slot [[$decap getMaster] getWidth] $place [expr {30 * $::unit}] 10 0 0]
        if {$slot eq ""} {
            set slot [find_slot [[$decap getMaster] getWidth] $place [expr {500 * $::unit}] 200 0 0]
        }
        if {$slot eq ""} {
            error "ECO: no free site for $name"
        }
        lassign $slot x y
        take_slot $decap $x $y
        $decap setPlacementStatus FIRM
        dict set ::moved_decaps $name 1
        set decap_farthest [expr {max($decap_farthest, [distance [location $decap] $place])}]
    }

    # The slots are legal already; the legalizer only confirms it.
    foreach inst $insts {
        $inst setPlacementStatus PLACED
    }
    detailed_placement
    global_connect
    note [format "%d cells placed up to %.1f um from their places; %d decap cells gave way, put back up to %.1f um away" \
        [llength $insts] [expr {$farthest / double($::unit)}] [llength $displaced] [expr {$decap_farthest / double($::unit)}]]
}

# LEGAL PLACES
# Every cell that was there stays locked until the database is written.
foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}

set new_list [dict values $new_insts]
set wanted {}
foreach inst $new_list {
    dict set wanted [$inst getName] [place_of $inst]
}
legalize $new_list

set moves {}
foreach inst $new_list {
    lappend moves [list [distance [location $inst] [dict get $wanted [$inst getName]]] [$inst getName]]
}
set moves [lsort -integer -decreasing -index 0 $moves]
set unit [$block getDbUnitsPerMicron]
note "legalization moved the new cells [format %.1f [expr {[lindex $moves 0 0] / double($unit)}]] um at most"
foreach move [lrange $moves 0 9] {
    note [format "  %8.1f um  %s" [expr {[lindex $move 0] / double($unit)}] [lindex $move 1]]
}

# LEAVES OF BUFFER TREES
# A load moves from the root of a buffer tree to the leaf of the same
# polarity nearest to it that has room under the fanout limit.
proc nearest_leaf {root place} {
    set best $root
    set best_distance -1
    foreach {net inverted} [tree_nets $root] {
        if {$inverted || [llength [$net getBTerms]] > 0 || [sink_count $net] >= $::max_fanout} continue
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        set gap [distance [location [$driver getInst]] $place]
        if {$best_distance < 0 || $gap < $best_distance} {
            set best $net
            set best_distance $gap
        }
    }
    return $best
}

set new_net_names {}
foreach net [dict values $net_of] {
    dict set new_net_names [$net getName] 1
}
set moved_loads 0
foreach inst $new_list {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [dict exists $new_net_names [$net getName]]} continue
        if {[string match "${prefix}*" [$net getName]]} continue
        set leaf [nearest_leaf $net [location $inst]]
        if {$leaf ne $net} {
            connect $iterm $leaf
            incr moved_loads
        }
    }
}
note "loads moved to leaves of their buffer trees: $moved_loads"

# The clip buffer reads the tree net of its value nearest to its loads.
dict for {key buffer} $clip_buffers {
    lassign [split $key ,] bank value
    set loads {}
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [location [$iterm getInst]]
        }
    }
    set place [centre $loads]
    set best ""
    foreach {net net_value} [clip_tree $block $bank] {
        if {$net_value != $value} continue
        set driver [net_driver $net]
        set gap [distance [location [$driver getInst]] $place]
        set key [list [expr {[sink_count $net] >= $max_fanout}] $gap]
        if {$best eq "" || $key < [lindex $best 0]} {
            set best [list $key $net]
        }
    }
    if {$best eq ""} {
        error "ECO: the clip tree of bank $bank has no net that is $value on a clip"
    }
    set source [lindex $best 1]
    connect [$buffer findITerm A] $source
    note "bank $bank: the event registers read [$source getName] ([sink_count $source] loads with the buffer) through [$buffer getName]"
}

# CLOCKS
# A new flop hangs on the clock that the patched netlist gives it: a port's
# tree or a new clock gate. On a port's tree it takes the nearest leaf with
# fewer than eight sinks, or else a new leaf buffer on the nearest net of
# that tree with room.
proc clock_tree_nets {port} {
    set nets {}
    set pending [list [[$::block findBTerm $port] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[buffer_kind $inst] == 0} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $nets
}

proc is_gate {inst} {
    expr {[$inst findITerm GCLK] ne "NULL"}
}

# A net of the tree whose sinks include a register of the same kind, a flop
# or a clock gate, is where the tree already puts such a sink.
proc feeds_kind {net gate} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_register $inst] && [is_gate $inst] == $gate} {
            return 1
        }
    }
    return 0
}

# Buffer levels between a clock gate and its flops, along its first buffers.
proc levels_behind {gate} {
    set levels 0
    set net [[$gate findITerm GCLK] getNet]
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [buffer_kind [$iterm getInst]] == 1} {
                set next [[[$iterm getInst] findITerm X] getNet]
                break
            }
        }
        if {$next eq ""} {
            return $levels
        }
        incr levels
        set net $next
    }
}

set leaf_buffers 0
proc hang {register port place} {
    set gate [is_gate $register]

    # A flop takes the nearest net; a gate takes a net that feeds gates with
    # as many buffer levels behind them as its own one, so that its flops
    # arrive with the others of the domain.
    set siblings {}
    foreach net [clock_tree_nets $port] {
        if {[llength [$net getBTerms]] > 0 || ![feeds_kind $net $gate] || [net_driver $net] eq "NULL"} continue
        set gap [distance [location [[net_driver $net] getInst]] $place]
        set mismatch 0
        if {$gate} {
            set mismatch 99
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [is_register $inst] && [is_gate $inst]} {
                    set mismatch [expr {min($mismatch, abs([levels_behind $inst] - 1))}]
                }
            }
        }
        lappend siblings [list $mismatch $gap $net]
    }
    set siblings [lsort -integer -index 0 [lsort -integer -index 1 $siblings]]
    set reach [expr {[$::block getDbUnitsPerMicron] * 100}]
    foreach entry $siblings {
        lassign $entry mismatch gap net
        if {!$gate && $gap > $reach} break
        if {[sink_count $net] < $::max_fanout} {
            connect [clock_iterm $register] $net
            return
        }
    }

    # NEW LEAF
    # A buffer like the one that drives the nearest such net, on the same
    # parent, so that the new sink arrives with its neighbours.
    foreach entry $siblings {
        set driver [[net_driver [lindex $entry 2]] getInst]
        if {[buffer_kind $driver] != 1} continue
        set parent_net [[input_iterm $driver] getNet]
        if {[sink_count $parent_net] >= $::max_fanout} continue
        set name "${::prefix}clock_leaf_$::leaf_buffers"
        incr ::leaf_buffers
        set buffer [new_inst [[$driver getMaster] getName] $name]
        dict set ::new_insts $name $buffer
        dict set ::target $name $place
        connect [input_iterm $buffer] $parent_net
        set net [new_net ${name}_net]
        [$buffer findITerm X] connect $net
        $net setSigType CLOCK
        connect [clock_iterm $register] $net
        note "new clock leaf $name on [$parent_net getName], beside [$driver getName], for [$register getName]"
        return
    }
    error "ECO: the tree of $port has no parent with room for a new leaf near [$register getName]"
}

# A new clock gate drives its flops through a buffer of its own, as the
# tree gives every gate of the release.
set gate_buffers {}
proc gate_buffer_net {gate place} {
    if {[dict exists $::gate_buffers [$gate getName]]} {
        return [[[dict get $::gate_buffers [$gate getName]] findITerm X] getNet]
    }
    set master ""
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne [[$gate getMaster] getName] || [dict exists $::new_insts [$inst getName]]} continue
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal] && [buffer_kind [$iterm getInst]] == 1} {
                set master [[[$iterm getInst] getMaster] getName]
                break
            }
        }
        if {$master ne ""} break
    }
    if {$master eq ""} {
        error "ECO: no clock gate of the release drives a buffer to copy"
    }
    set name "${::prefix}clock_gate_buffer_[dict size $::gate_buffers]"
    set buffer [new_inst $master $name]
    dict set ::new_insts $name $buffer
    dict set ::target $name $place
    set gate_net [[$gate findITerm GCLK] getNet]
    $gate_net setSigType CLOCK
    connect [input_iterm $buffer] $gate_net
    set net [new_net ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    dict set ::gate_buffers [$gate getName] $buffer
    return $net
}

foreach {flop clock} $registers {
    lassign $clock kind source
    set place [location $flop]
    if {$kind eq "port"} {
        hang $flop $source $place
    } else {
        connect [clock_iterm $flop] [gate_buffer_net [dict get $new_insts $source] $place]
    }
}
foreach {flop clock} $registers {
    note "clock of [$flop getName]: [[[clock_iterm $flop] getNet] getName] ([sink_count [[clock_iterm $flop] getNet]] sinks)"
}

set leaf_list [lmap name [dict keys $new_insts] {
    expr {[string match "${prefix}clock_*" $name] && ![[dict get $new_insts $name] isPlaced] ? [dict get $new_insts $name] : [continue]}
}]
if {[llength $leaf_list] > 0} {
    legalize $leaf_list
}

# SCAN
# New flops of one clock join the chain link nearest to them: the flop that
# ends the link takes the last new flop's output on its scan input.
proc clock_port {inst} {
    set net [[clock_iterm $inst] getNet]
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set net [[clock_iterm_or_input [$driver getInst]] getNet]
    }
}

proc clock_iterm_or_input {inst} {
    if {[is_register $inst]} {
        return [clock_iterm $inst]
    }
    input_iterm $inst
}

set scan_masters [dict values $scan_twins]
set groups {}
foreach {flop clock} $registers {
    if {[[$flop getMaster] getName] ni $scan_masters} continue
    set owner [join [lrange [split [plain_name $flop] .] 0 end-1] .]
    dict lappend groups [list [clock_port $flop] $owner] $flop
}
set scan_enable_root [[$block findBTerm scan_en] getNet]
dict for {group flops} $groups {
    set port [lindex $group 0]
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
        lassign [location $flop] x y
        incr sum_x $x
        incr sum_y $y
    }
    set centre [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
    set best ""
    foreach inst [$block getInsts] {
        if {[dict exists $new_insts [$inst getName]] || [[$inst getMaster] getName] ni $scan_masters} continue
        if {[clock_port $inst] ne $port} continue
        set gap [distance [location $inst] $centre]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $inst]
        }
    }
    set next_flop [lindex $best 1]
    set link [[$next_flop findITerm SCD] getNet]

    # Nearest neighbour order from the link's end back to its start
    set order {}
    set place [location $next_flop]
    set left $flops
    while {[llength $left] > 0} {
        set pick ""
        foreach flop $left {
            set gap [distance [location $flop] $place]
            if {$pick eq "" || $gap < [lindex $pick 0]} {
                set pick [list $gap $flop]
            }
        }
        set flop [lindex $pick 1]
        set order [linsert $order 0 $flop]
        set place [location $flop]
        set left [lsearch -all -inline -not -exact $left $flop]
    }
    set previous $link
    foreach flop $order {
        connect [$flop findITerm SCD] $previous
        connect [$flop findITerm SCE] [nearest_leaf $scan_enable_root [location $flop]]
        set previous [[$flop findITerm Q] getNet]
    }
    connect [$next_flop findITerm SCD] $previous
    note "scan: [llength $flops] flops of [lindex $group 1] on $port join the chain ahead of [$next_flop getName]"
}

# ROUTING
# Only the touched nets lose their wires, and the router takes them again.
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
note "nets rerouted: $rerouted"
global_route -end_incremental
set route_arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1]
detailed_route {*}$route_arguments
filler_placement $::env(FILL_CELLS)
global_connect

set decap_records {}
foreach inst [$block getInsts] {
    if {[dict exists $decap_capacitance [[$inst getMaster] getName]]} {
        dict set decap_records [$inst getName] [list [$inst getName] [[$inst getMaster] getName] {*}[location $inst]]
    }
}

# REPAIR
# One round on the routed and extracted layout, on the new nets alone:
# every cell that was there and every net that the ECO did not touch is
# left as it is.
foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]]} {
        $net setDoNotTouch 1
    }
}
source $::env(ECO_REPAIR_TCL)
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# The repair takes decap cells for fill where it needs a site, and fills
# with decap cells of its own. Its fill goes, and each decap cell of the
# release that is gone is made again in the nearest free site.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $::env(FILL_CELLS) || ([dict exists $decap_capacitance $master] && ![dict exists $decap_records [$inst getName]])} {
        odb::dbInst_destroy $inst
    }
}
set lost_decaps {}
foreach {name record} $decap_records {
    if {[$block findInst $name] eq "NULL"} {
        lappend lost_decaps $record
    }
}
if {[llength $lost_decaps] > 0} {
    read_rows {}
    foreach record $lost_decaps {
        lassign $record name master x y
        set decap [new_inst $master $name]
        set slot [find_slot [[$decap getMaster] getWidth] [list $x $y] [expr {500 * $unit}] 200 0 0]
        if {$slot eq ""} {
            error "ECO: no free site for $name"
        }
        take_slot $decap {*}[lrange $slot 0 1]
        $decap setPlacementStatus FIRM
        dict set moved_decaps $name 1
    }
    global_connect
}
note "decap cells that the repair took and that were made again: [llength $lost_decaps]"

# Cells placed after routing may meet wires on Metal1, so the router checks
# the whole layout once more, and any marker it leaves stops the ECO.
detailed_route {*}$route_arguments

# Cells from repair take the prefix too, so that every added cell carries it.
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_insts $name] && ![dict exists $new_insts $name] && ![string match "${prefix}*" $name]
        && [[$inst getMaster] getName] ni $::env(FILL_CELLS)} {
        $inst rename "$prefix$name"
        incr renamed
    }
}
note "cells added by repair: $renamed"

set added 0
foreach inst [$block getInsts] {
    if {![dict exists $start_insts [$inst getName]] && [[$inst getMaster] getName] ni $::env(FILL_CELLS)} {
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
        incr added
    }
}
note "cells added: $added"

# ANTENNAS
if {[repair_antennas]} {
    detailed_route {*}$route_arguments
}
check_antennas
if {[file size $::env(REPORTS_DIR)/eco_route_drc.rpt] > 0} {
    error "ECO: the router left DRC markers, see $::env(REPORTS_DIR)/eco_route_drc.rpt"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

note "decap cells moved: [dict size $moved_decaps]"
set decap_after [decap_picofarads $block]
note [format "decap capacitance: %.1f pF before, %.1f pF after" $decap_before $decap_after]
if {$decap_after < $::env(DECAP_TARGET_PF)} {
    error "ECO: decap capacitance [format %.1f $decap_after] pF is below $::env(DECAP_TARGET_PF) pF"
}
close $report

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_insts $name] && ![dict exists $moved_decaps $name]} {
        $inst setPlacementStatus [dict get $start_insts $name]
    }
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
