# METAL-ONLY ECO FROM SPARE CELLS
# Builds the gate netlist of ECO_NETLIST from the base's spare cells on its
# routed database. No cell is added, removed, moved or resized: spare pins
# leave their tie nets for the ECO's nets, and only the nets whose pins
# changed lose their wires and are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 0_start.odb 0_start.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set report [open $::env(ECO_REPORT) w]

proc note {text} {
    puts "ECO: $text"
    puts $::report $text
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc net_places {net} {
    set places {}
    foreach iterm [$net getITerms] {
        lappend places [centre [$iterm getInst]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $places
}

proc driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [centre [$iterm getInst]]
        }
    }
    lindex [net_places $net] 0
}

# A net of the base and the nets that buffers copy it to, each with its
# driver's place. A function may take whichever copy is nearest.
proc copies {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $found [$net getName]]} {
            continue
        }
        dict set found [$net getName] [list $net [driver_place $net]]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            }
        }
    }
    dict values $found
}

# Liberty allows eight loads on a net. A copy that has that many already
# is passed over.
proc load_count {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc nearest_copy {copies place} {
    set best ""
    foreach copy $copies {
        if {[load_count [lindex $copy 0]] >= $::env(ECO_MAX_FANOUT)} {
            continue
        }
        set gap [distance [lindex $copy 1] $place]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap {*}$copy]
        }
    }
    return $best
}

proc is_clock_pin {iterm} {
    expr {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"}
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "Q_N"} {
            return $iterm
        }
    }
    error "ECO: [$inst getName] has no output"
}

# FREE SPARES
# A spare is free while its inputs sit on its cluster's tie nets, for a flop
# its data input, so a database that an earlier ECO used keeps its spares.
proc on_tie {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 1
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set free {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> cluster type index]} {
        continue
    }
    if {$type in {tielo tiehi}} {
        continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [is_clock_pin $iterm]} {
            continue
        }
        if {[string match *flop $type] && [[$iterm getMTerm] getName] ne "D"} {
            continue
        }
        if {![on_tie $iterm]} {
            set used 1
        }
    }
    if {!$used} {
        dict lappend free $type $inst
    }
}
note "free spares: [join [lmap {type insts} $free { list $type [llength $insts] }] {, }]"

# GATE NETLIST
# cell TYPE NAME {PIN NET ...}: a spare of TYPE drives net NAME, or for a
# flop its Q stands for NAME. pin INSTANCE PIN NAME: a pin of the base moves
# onto an ECO net. A NET is an ECO name or a net of the base.
set cells {}
set moves {}
set file [open $::env(ECO_NETLIST)]
foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    switch [lindex $line 0] {
        cell { dict set cells [lindex $line 2] [list [lindex $line 1] [lindex $line 3]] }
        pin { lappend moves [lrange $line 1 3] }
        default { error "ECO: unknown line in $::env(ECO_NETLIST): $line" }
    }
}
close $file

foreach {name cell} $cells {
    foreach {pin net} [lindex $cell 1] {
        if {![dict exists $cells $net] && [$block findNet $net] eq "NULL"} {
            error "ECO: $name/$pin takes $net, which is neither an ECO net nor a net of the base"
        }
    }
}
foreach move $moves {
    lassign $move inst_name pin net
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || ![dict exists $cells $net]} {
        error "ECO: cannot move $inst_name/$pin onto $net"
    }
}

# CHOICE OF SPARES
# Each function meets fixed places (the drivers of the base nets that it
# takes and the base pins that move onto its net) and other functions. A
# first pass gives each function the nearest free spare of its type to what
# is placed so far, and later passes move each function to the free spare
# with the least wire to everything that it meets, until nothing moves.
set reach [expr {$::env(ECO_REACH) * $unit}]
set fixed {}
set taken {}
set neighbours {}
set base_copies {}
foreach {name cell} $cells {
    dict set fixed $name {}
    dict set taken $name {}
    dict set neighbours $name {}
}
foreach {name cell} $cells {
    foreach {pin net} [lindex $cell 1] {
        if {[dict exists $cells $net]} {
            dict lappend neighbours $name $net
            dict lappend neighbours $net $name
        } else {
            if {![dict exists $base_copies $net]} {
                dict set base_copies $net [copies [$block findNet $net]]
            }
            dict lappend taken $name $net
        }
    }
}
foreach move $moves {
    lassign $move inst_name pin net
    dict lappend fixed $net [centre [$block findInst $inst_name]]
}

# A connection beyond ECO_REACH counts ten times over for its excess.
proc length_cost {gap} {
    expr {$gap + 10 * max(0, $gap - $::reach)}
}

proc wire_cost {name place chosen fixed neighbours} {
    set cost 0
    foreach point [dict get $fixed $name] {
        incr cost [length_cost [distance $place $point]]
    }
    foreach net [dict get $::taken $name] {
        incr cost [length_cost [lindex [nearest_copy [dict get $::base_copies $net] $place] 0]]
    }
    foreach other [dict get $neighbours $name] {
        if {[dict exists $chosen $other]} {
            incr cost [length_cost [distance $place [centre [dict get $chosen $other]]]]
        }
    }
    return $cost
}

proc best_spare {name type chosen fixed neighbours free} {
    set best ""
    foreach inst [expr {[dict exists $free $type] ? [dict get $free $type] : {}}] {
        set cost [wire_cost $name [centre $inst] $chosen $fixed $neighbours]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $inst]
        }
    }
    if {$best eq ""} {
        error "ECO: no free spare of type $type for $name"
    }
    lindex $best 1
}

set chosen {}
set order [lsort -command {apply {{a b} {expr {[llength [dict get $::fixed $b]] + [llength [dict get $::taken $b]]
    - [llength [dict get $::fixed $a]] - [llength [dict get $::taken $a]]}}}} [dict keys $cells]]
foreach name $order {
    set type [lindex [dict get $cells $name] 0]
    set inst [best_spare $name $type $chosen $fixed $neighbours $free]
    dict set chosen $name $inst
    dict set free $type [lsearch -all -inline -not -exact [dict get $free $type] $inst]
}
for {set pass 1} {$pass <= 50} {incr pass} {
    set moved 0
    foreach name $order {
        set type [lindex [dict get $cells $name] 0]
        set current [dict get $chosen $name]
        dict lappend free $type $current
        dict unset chosen $name
        set inst [best_spare $name $type $chosen $fixed $neighbours $free]
        if {$inst ne $current && [wire_cost $name [centre $inst] $chosen $fixed $neighbours]
                < [wire_cost $name [centre $current] $chosen $fixed $neighbours]} {
            incr moved
        } else {
            set inst $current
        }
        dict set chosen $name $inst
        dict set free $type [lsearch -all -inline -not -exact [dict get $free $type] $inst]
    }
    if {$moved == 0} {
        break
    }
}
# Annealing from there, by moves to free spares and swaps of two functions
# of one type, with a fixed seed so that runs repeat, lifts the choice out
# of places where no single move helps.
proc local_cost {name place chosen} {
    set cost 0
    foreach point [dict get $::fixed $name] {
        incr cost [length_cost [distance $place $point]]
    }
    foreach net [dict get $::taken $name] {
        incr cost [length_cost [lindex [nearest_copy [dict get $::base_copies $net] $place] 0]]
    }
    foreach other [dict get $::neighbours $name] {
        if {[dict exists $chosen $other] && $other ne $name} {
            incr cost [expr {2 * [length_cost [distance $place [centre [dict get $chosen $other]]]]}]
        }
    }
    return $cost
}

proc total_cost {chosen} {
    set total 0
    foreach name [dict keys $::cells] {
        incr total [local_cost $name [centre [dict get $chosen $name]] $chosen]
    }
    return $total
}
set start_cost [total_cost $chosen]
expr {srand(1)}
set names [dict keys $cells]
set by_type {}
foreach name $names {
    dict lappend by_type [lindex [dict get $cells $name] 0] $name
}
set steps 200000
set temperature [expr {200.0 * $unit}]
set cooling [expr {pow(0.5 * $unit / $temperature, 1.0 / $steps)}]
for {set step 0} {$step < $steps} {incr step} {
    set name [lindex $names [expr {int(rand() * [llength $names])}]]
    set type [lindex [dict get $cells $name] 0]
    set current [dict get $chosen $name]
    set peers [dict get $by_type $type]
    if {rand() < 0.5 && [llength $peers] > 1} {
        set other [lindex $peers [expr {int(rand() * [llength $peers])}]]
        if {$other eq $name} {
            continue
        }
        set other_inst [dict get $chosen $other]
        set before [expr {[local_cost $name [centre $current] $chosen] + [local_cost $other [centre $other_inst] $chosen]}]
        set trial [dict replace $chosen $name $other_inst $other $current]
        set after [expr {[local_cost $name [centre $other_inst] $trial] + [local_cost $other [centre $current] $trial]}]
        if {$after <= $before || rand() < exp(($before - $after) / $temperature)} {
            set chosen $trial
        }
    } else {
        set spares [dict get $free $type]
        if {[llength $spares] == 0} {
            continue
        }
        set spare [lindex $spares [expr {int(rand() * [llength $spares])}]]
        set before [local_cost $name [centre $current] $chosen]
        set after [local_cost $name [centre $spare] $chosen]
        if {$after <= $before || rand() < exp(($before - $after) / $temperature)} {
            dict set chosen $name $spare
            dict set free $type [lreplace $spares [lsearch -exact $spares $spare] [lsearch -exact $spares $spare] $current]
        }
    }
    set temperature [expr {$temperature * $cooling}]
}

note [format "spares chosen in %d passes and %d annealing steps, cost %.0f um before annealing and %.0f um after" \
    $pass $steps [expr {$start_cost / double($unit)}] [expr {[total_cost $chosen] / double($unit)}]]

# RELAYS
# A connection still longer than ECO_REACH takes the free spare buffer
# nearest its middle, which drives the far end.
proc nearest_free {type place} {
    set best ""
    foreach inst [dict get $::free $type] {
        set gap [distance [centre $inst] $place]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $inst]
        }
    }
    if {$best eq ""} {
        error "ECO: no free spare of type $type left"
    }
    dict set ::free $type [lsearch -all -inline -not -exact [dict get $::free $type] [lindex $best 1]]
    lindex $best 1
}

proc midpoint {a b} {
    list [expr {([lindex $a 0] + [lindex $b 0]) / 2}] [expr {([lindex $a 1] + [lindex $b 1]) / 2}]
}

set relays 0
foreach {name cell} $cells {
    set place [centre [dict get $chosen $name]]
    set pins {}
    foreach {pin source} [lindex $cell 1] {
        if {[dict exists $cells $source]} {
            set source_place [centre [dict get $chosen $source]]
        } else {
            set source_place [lindex [nearest_copy [dict get $base_copies $source] $place] 2]
        }
        if {[distance $place $source_place] > $reach} {
            set relay "$::env(ECO_PREFIX)_relay_$relays"
            incr relays
            set buffer [nearest_free buf [midpoint $place $source_place]]
            dict set cells $relay [list buf [list A $source]]
            dict set chosen $relay $buffer
            if {![dict exists $cells $source]} {
                dict set taken $relay [list $source]
            }
            note "relay $relay: [$buffer getName] carries $source to $name/$pin"
            set source $relay
        }
        lappend pins $pin $source
    }
    dict set cells $name [list [lindex $cell 0] $pins]
}
set moves [lmap move $moves {
    lassign $move inst_name pin net
    set place [centre [$block findInst $inst_name]]
    set source_place [centre [dict get $chosen $net]]
    if {[distance $place $source_place] > $reach} {
        set relay "$::env(ECO_PREFIX)_relay_$relays"
        incr relays
        set buffer [nearest_free buf [midpoint $place $source_place]]
        dict set cells $relay [list buf [list A $net]]
        dict set chosen $relay $buffer
        note "relay $relay: [$buffer getName] carries $net to $inst_name/$pin"
        set net $relay
    }
    list $inst_name $pin $net
}]
note "relays: $relays"

# REWIRING
# Gates drive new nets of the ECO's names. A flop keeps its clock, its
# chain and its reset tie, and its Q net, which carries the scan chain,
# stands for its ECO name.
set touched {}
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

set eco_nets {}
foreach {name cell} $cells {
    set inst [dict get $chosen $name]
    $inst setDoNotTouch 0
    if {[string match *flop [lindex $cell 0]]} {
        dict set eco_nets $name [[$inst findITerm Q] getNet]
    } else {
        set net [odb::dbNet_create $block $name]
        [output_iterm $inst] connect $net
        dict set eco_nets $name $net
    }
    touch [dict get $eco_nets $name]
}

foreach {name cell} $cells {
    set inst [dict get $chosen $name]
    foreach {pin source} [lindex $cell 1] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "ECO: [$inst getName] has no pin $pin"
        }
        if {[dict exists $eco_nets $source]} {
            set net [dict get $eco_nets $source]
        } else {
            set net [lindex [nearest_copy [dict get $base_copies $source] [centre $inst]] 1]
            if {$net eq ""} {
                error "ECO: every copy of $source drives $::env(ECO_MAX_FANOUT) loads already"
            }
        }
        touch [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        touch $net
    }
    note "[lindex $cell 0] $name: [$inst getName] at [lmap value [centre $inst] { format %.1f [expr {$value / double($unit)}] }]"
}

foreach move $moves {
    lassign $move inst_name pin name
    set iterm [[$block findInst $inst_name] findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $eco_nets $name]
    touch [dict get $eco_nets $name]
}

# CONNECTION LENGTHS
# Every new connection, from a net's driver to a spare's input or from a
# spare's output to a load, stays within ECO_REACH.
set longest {0 {}}
foreach {name inst} $chosen {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [is_clock_pin $iterm]} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set ends [list [driver_place $net]]
        } elseif {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "Q_N"} {
            set ends [lmap load [$net getITerms] { if {[$load isOutputSignal]} continue; centre [$load getInst] }]
        } else {
            continue
        }
        foreach end $ends {
            set gap [distance [centre $inst] $end]
            if {$gap > 0.75 * $::env(ECO_REACH) * $unit} {
                note [format "connection of %.1f um: %s %s on %s" [expr {$gap / double($unit)}] $name \
                    [[$iterm getMTerm] getName] [$net getName]]
            }
            if {$gap > [lindex $longest 0]} {
                set longest [list $gap "$name [[$iterm getMTerm] getName] on [$net getName]"]
            }
        }
    }
}
note [format "longest new connection: %.1f um, %s" [expr {[lindex $longest 0] / double($unit)}] [lindex $longest 1]]
if {[lindex $longest 0] > $::env(ECO_REACH) * $unit} {
    error "ECO: a new connection is longer than $::env(ECO_REACH) um"
}

# HOLD
# A new register input with less hold slack than HOLD_SLACK_MARGIN on
# estimated wires takes the nearest free spare delay cell ahead of it.
estimate_parasitics -placement
set endpoints {}
foreach {name cell} $cells {
    if {[string match *flop [lindex $cell 0]]} {
        lappend endpoints [dict get $chosen $name] D
    }
}
foreach move $moves {
    lappend endpoints [$block findInst [lindex $move 0]] [lindex $move 1]
}
set delays 0
foreach {inst pin} $endpoints {
    set pin_name "[$inst getName]/$pin"
    set slack [get_property [get_pins $pin_name] slack_min]
    if {$slack >= $::env(HOLD_SLACK_MARGIN)} {
        continue
    }
    set iterm [$inst findITerm $pin]
    set best ""
    foreach spare [dict get $free delay] {
        set gap [distance [centre $spare] [centre $inst]]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $spare]
        }
    }
    set delay [lindex $best 1]
    $delay setDoNotTouch 0
    dict set free delay [lsearch -all -inline -not -exact [dict get $free delay] $delay]
    set old [$iterm getNet]
    set delayed [odb::dbNet_create $block "$::env(ECO_PREFIX)_hold_$delays"]
    touch [[$delay findITerm A] getNet]
    [$delay findITerm A] disconnect
    [$delay findITerm A] connect $old
    [$delay findITerm X] connect $delayed
    $iterm disconnect
    $iterm connect $delayed
    touch $old
    touch $delayed
    estimate_parasitics -placement
    note [format "hold: %s had %.3f ns, now %.3f ns behind %s" $pin_name $slack \
        [get_property [get_pins $pin_name] slack_min] [$delay getName]]
    incr delays
}
note "spare delay cells taken for hold: $delays"

# ROUTING
# Only the touched nets lose their wires. Spare cells, decap and fill stay
# where they are, so the router works around all of them.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
foreach {net_name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
note "nets rerouted: [dict size $touched]"
global_route -end_incremental
set route_arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1]
detailed_route {*}$route_arguments
if {[file size $::env(REPORTS_DIR)/eco_route_drc.rpt] > 0} {
    error "ECO: the router left DRC markers, see $::env(REPORTS_DIR)/eco_route_drc.rpt"
}
check_antennas

# NEW PATHS
# Setup and hold at every new register input, on the routed wires.
estimate_parasitics -global_routing
foreach {inst pin} $endpoints {
    set pin_name "[$inst getName]/$pin"
    note [format "slack at %s: setup %.3f ns, hold %.3f ns" $pin_name \
        [get_property [get_pins $pin_name] slack_max] [get_property [get_pins $pin_name] slack_min]]
}

close $report
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
