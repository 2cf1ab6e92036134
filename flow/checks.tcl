foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS MATCH THE DESIGN
# Every query in the constraints must find something, so a name that the
# design lost fails here rather than dropping its constraint.
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query loose_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [loose_QUERY {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            error "QUERY $args matches nothing"
        }
        return $found
    }]
}
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
    lappend failures "constraints: $message"
}

# CONSTRAINED
# Every endpoint and output is timed and every clock pin has one clock. The
# raw resets have no input delay on purpose, so inputs are not asked for one.
with_output_to_variable report {
    check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks
}
foreach line [split $report "\n"] {
    if {[regexp {^Warning: There (are|is) (\d+) (.*)$} $line -> verb count what]} {
        lappend failures "constrained: $count $what"
    }
}

# MACROS
# Each lies inside the core, outside the notch, on the manufacturing grid,
# fixed, and clear of every other macro.
set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set die [$block getDieArea]
set notch_x [expr {([$die xMin] + [$die xMax]) / 2}]
set notch_y [expr {([$die yMin] + [$die yMax]) / 2}]
set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name leaves the core"
    }
    if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
        lappend failures "macro $name reaches into the notch"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
}
if {[catch {check_placement} message]} {
    lappend failures "placement: $message"
}

# SUPPLY PINS
# Every supply pin of every instance is on its supply net, and each net's
# grid is whole.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "grid $net: $message"
    }
}

# CLOCK GATE TEST ENABLES
# Every clock gate opens on scan_en, so that the chains shift through every
# gated branch.
set scan_enable [[$block findBTerm scan_en] getNet]
set gate_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    incr gate_count
    set net [[$inst findITerm SCE] getNet]
    set inverted 0
    while {$net ne "NULL" && $net ne $scan_enable} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set driver_name [[[$driver getInst] getMaster] getName]
        if {[string match "sg13g2_inv_*" $driver_name]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match "sg13g2_buf_*" $driver_name]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net ne $scan_enable || $inverted} {
        lappend failures "clock gate [$inst getName] has its test enable off scan_en"
    }
}
if {$gate_count == 0} {
    lappend failures "no clock gate found"
}

# TIMING AFTER PLACEMENT
# The slow corner, with placement parasitics, in the mode of the constraints.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set report_file [open $::env(CHECK_REPORT) w]
puts $report_file "Mode $::env(CHECK_MODE), slow corner, placement parasitics"
puts $report_file "WNS [format %.3f [worst_slack -max]] ns"
puts $report_file "TNS [format %.3f [total_negative_slack -max]] ns"
with_output_to_variable paths {report_checks -path_delay max -group_path_count 5 -format end}
puts $report_file $paths
with_output_to_variable paths {report_checks -path_delay max -sort_by_slack -group_path_count 3 -fields {slew capacitance fanout}}
puts $report_file $paths
close $report_file

if {[llength $failures]} {
    puts "Checks in mode $::env(CHECK_MODE) failed:"
    foreach failure $failures {
        puts "  $failure"
    }
    exit 1
}
puts "Checks in mode $::env(CHECK_MODE) passed"
