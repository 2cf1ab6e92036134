# TIMING ECO ON THE ROUTED DATABASE
# The last setup, hold, slew and capacitance misses of a routed layout are
# mended in place: sizing and buffers on extracted wires, new cells placed
# in free sites with every other cell fixed, and only the touched nets routed
# again. The repair itself is the router's own command, in the hook that
# TIMING_ECO_REPAIR_TCL names. Sign-off times one corner at a time, and with
# both corners loaded the repair mended hold misses that sign-off does not
# see, so the stage runs twice, each time with one corner loaded: the setup
# pass at the slow corner, then the hold pass at the fast one, which
# finishes the database.
source $::env(SCRIPTS_DIR)/load.tcl
set pass $::env(TIMING_ECO_PASS)

# The flow leaves scan_en free, so that its repair meets hold on the shift
# paths as well. Here the constraints are read as sign-off reads the
# functional mode, with scan_en held low: with it free, the hold pass buffered
# 18 paths from the scan_en port to the flops' scan enables, which no mode
# times.
unset -nocomplain ::env(SCAN_EN_FREE)
load_design [expr {$pass eq "setup" ? "0_start.odb" : "1_setup.odb"}] 0_start.sdc
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set prefix $::env(TIMING_ECO_PREFIX)
set report [open $::env(TIMING_ECO_REPORT) [expr {$pass eq "setup" ? "w" : "a"}]]

proc note {text} {
    puts "Timing ECO: $text"
    puts $::report $text
}

set decap_capacitance {}
foreach {master capacitance} $::env(DECAP_CELLS) {
    dict set decap_capacitance $master $capacitance
}

proc is_decap {inst} {
    dict exists $::decap_capacitance [[$inst getMaster] getName]
}

proc decap_picofarads {} {
    set total 0.0
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $::decap_capacitance $master]} {
            set total [expr {$total + [dict get $::decap_capacitance $master] / 1000.0}]
        }
    }
    return $total
}

proc is_fill {inst} {
    expr {[[$inst getMaster] getName] in $::env(FILL_CELLS)}
}

# START
# Name, master, place and status of every cell but plain fill, which the
# repair may take for its own cells, written by the setup pass for the hold
# pass.
if {$pass eq "setup"} {
    set start {}
    foreach inst [$block getInsts] {
        if {![is_fill $inst]} {
            dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
                [$inst getPlacementStatus]]
        }
    }
    set file [open $::env(TIMING_ECO_START) w]
    puts $file [list $start [decap_picofarads]]
    close $file
} else {
    set file [open $::env(TIMING_ECO_START)]
    lassign [read $file] start decap_before
    close $file
}

# FIXED CELLS
# Every cell that was there is fixed in place: sizing keeps a cell where it
# is, and new cells go to sites of plain fill.
foreach inst [$block getInsts] {
    if {![is_fill $inst] && [dict exists $start [$inst getName]] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        $inst setPlacementStatus FIRM
    }
}

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set ::route_arguments [list -output_drc $::env(REPORTS_DIR)/timing_eco_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1]

# REPAIR
source $::env(TIMING_ECO_REPAIR_TCL)
if {$pass eq "setup"} {
    write_db $::env(RESULTS_DIR)/1_setup.odb
    close $report
    exit
}

# DECAP
# The repair may take decap sites for its cells, and fills with decap cells
# of its own. Its fill goes, and each decap cell of the start that is gone
# is made again at its place, legalized into the nearest free sites, so the
# capacitance stays.
set removed_fill 0
foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
        odb::dbInst_destroy $inst
        incr removed_fill
    }
}
set lost {}
foreach {name record} $start {
    if {[dict exists $decap_capacitance [lindex $record 0]] && [$block findInst $name] eq "NULL"} {
        lappend lost $name
    }
}
foreach inst [$block getInsts] {
    if {[is_decap $inst] && ![dict exists $start [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}
if {[llength $lost] > 0} {
    foreach name $lost {
        lassign [dict get $start $name] master x y orient
        set decap [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        $decap setLocation $x $y
        $decap setOrient $orient
        $decap setPlacementStatus PLACED
    }
    detailed_placement
    foreach name $lost {
        [$block findInst $name] setPlacementStatus FIRM
    }
    global_connect
}
note "decap cells that the repair took and that were placed again: [llength $lost]"
note "plain fill cells taken out after the repair: $removed_fill"

# NAMES
# Cells of the repair take the prefix, so that every added cell carries it.
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] && [[$inst getMaster] getName] ni $::env(FILL_CELLS)} {
        if {![string match "${prefix}*" $name]} {
            $inst rename "$prefix$name"
        }
        incr added
    }
}

# FIGURES
set removed 0
set resized 0
set moved 0
set moved_decaps 0
dict for {name record} $start {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
        continue
    }
    lassign $record master x y orient
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        if {[is_decap $inst]} {
            incr moved_decaps
        } else {
            incr moved
        }
    }
}
note "cells added: $added"
note "cells removed: $removed"
note "cells resized: $resized"
note "cells moved: $moved, and decap cells moved: $moved_decaps"

# ANTENNAS AND A LAST ROUTE
# Cells placed after routing may meet wires on Metal1, so the router checks
# the whole layout once more, and any marker it leaves stops the stage.
if {[repair_antennas]} {
    detailed_route {*}$::route_arguments
}
detailed_route {*}$::route_arguments
check_antennas
if {[file size $::env(REPORTS_DIR)/timing_eco_route_drc.rpt] > 0} {
    error "Timing ECO: the router left DRC markers, see $::env(REPORTS_DIR)/timing_eco_route_drc.rpt"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set decap_after [decap_picofarads]
note [format "decap capacitance: %.1f pF before, %.1f pF after" $decap_before $decap_after]
if {$decap_after < $::env(DECAP_TARGET_PF)} {
    error "Timing ECO: decap capacitance [format %.1f $decap_after] pF is below $::env(DECAP_TARGET_PF) pF"
}
close $report

# Cells that were there get their status back.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name]} {
        $inst setPlacementStatus [lindex [dict get $start $name] 4]
    }
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
