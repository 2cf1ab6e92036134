foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_db $::env(LAYOUT_DB)
read_spef $::env(CLOCK_SPEF)
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# The on-chip variation derates are taken off, so that early and late
# arrivals agree and the figures are the corner's own.
unset_timing_derate

set corner $::env(CLOCK_CORNER)
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 300.0}]
set crossing_limit [expr {[info exists ::env(CLOCK_CROSSING_LIMIT)] ? $::env(CLOCK_CROSSING_LIMIT) : 150.0}]
set clocks {clk cfg_clk}

# Rising-edge arrival at a pin in ns, midway between early and late
proc rise_arrival {pin clock} {
    with_output_to_variable text {report_arrival -digits 6 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no rising arrival of $clock at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

proc statistics {values} {
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    list [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

# SINKS
# Register clock pins by instance and SRAM clock pins by pin, for each clock
foreach clock $clocks {
    set registers($clock) {}
    set srams($clock) {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        set arrival [rise_arrival $pin $clock]
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
            dict set srams($clock) [get_full_name $pin] $arrival
        } else {
            dict set registers($clock) [get_full_name $cell] $arrival
        }
    }
    if {![dict size $registers($clock)]} {
        error "no register is clocked by $clock"
    }
}

# CROSSING REGISTERS
# Registers of one clock whose data input is reached from a register of the
# other, found among the timed paths. Paths from ports and into macros are
# not counted.
set path_limit 100000
foreach {from to} {cfg_clk clk clk cfg_clk} {
    set paths [find_timing_paths -path_delay max -from [all_registers -clock $from -cells] \
        -to [all_registers -clock $to -data_pins] -group_path_count $path_limit \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $paths] >= $path_limit} {
        error "more than $path_limit paths from $from to $to"
    }
    set crossing($to) {}
    foreach path $paths {
        set endpoint [get_property $path endpoint]
        set cell [get_full_name [$endpoint instance]]
        if {[dict exists $registers($to) $cell] && [get_property $endpoint lib_pin_name] eq "D"} {
            dict set crossing($to) $cell [dict get $registers($to) $cell]
        }
    }
    if {![dict size $crossing($to)]} {
        error "no register on $to takes data from $from"
    }
}

# TABLE
set lines {}
lappend lines "Clock arrival, $corner corner, extracted parasitics, no derates"
lappend lines [format "%-8s %-20s %6s %9s %9s %9s %10s" clock sinks count "min ns" "mean ns" "max ns" "spread ps"]
foreach clock $clocks {
    foreach label {registers "SRAM clock pins" "crossing registers"} sinks [list $registers($clock) $srams($clock) $crossing($clock)] {
        if {![dict size $sinks]} {
            lappend lines [format "%-8s %-20s %6d %9s %9s %9s %10s" $clock $label 0 - - - -]
            continue
        }
        lassign [statistics [dict values $sinks]] low mean high
        lappend lines [format "%-8s %-20s %6d %9.3f %9.3f %9.3f %10.0f" $clock $label [dict size $sinks] \
            $low $mean $high [expr {($high - $low) * 1000}]]
    }
}

# LIMITS
# The skew limit spans a clock's registers. The tree clocks the SRAMs ahead of
# the registers, which lengthens their read paths' window; the timing
# sign-off covers every path to and from them, so their offset is reported
# and not limited here.
set failures 0
lappend lines ""
foreach clock $clocks {
    lassign [statistics [dict values $registers($clock)]] low mean high
    set skew [expr {($high - $low) * 1000}]
    set verdict [expr {$skew > $skew_limit ? "FAIL" : "pass"}]
    if {$verdict eq "FAIL"} {
        incr failures
    }
    lappend lines [format "skew of %-8s %8.0f ps, limit %4.0f ps, %s" $clock $skew $skew_limit $verdict]
}
set core_mean [lindex [statistics [dict values $crossing(clk)]] 1]
set config_mean [lindex [statistics [dict values $crossing(cfg_clk)]] 1]
set difference [expr {($core_mean - $config_mean) * 1000}]
set verdict [expr {abs($difference) > $crossing_limit ? "FAIL" : "pass"}]
if {$verdict eq "FAIL"} {
    incr failures
}
lappend lines [format "clk mean minus cfg_clk mean at the crossing registers %+.0f ps, limit %.0f ps, %s" \
    $difference $crossing_limit $verdict]

set report [join $lines "\n"]
puts $report
if {[info exists ::env(CLOCK_REPORT)]} {
    set file [open $::env(CLOCK_REPORT) w]
    puts $file $report
    close $file
}
if {$failures} {
    puts "Clock report, $corner corner: $failures limits exceeded"
    exit 1
}
puts "Clock report, $corner corner: within limits"
