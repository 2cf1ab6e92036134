foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_db $::env(LAYOUT_DB)

# With CLOCK_SPEF empty the wires are estimated from placement, as the clock
# tree step saw them, with the layers' resistance and capacitance (CLOCK_RC).
set estimated [expr {$::env(CLOCK_SPEF) eq ""}]
if {$estimated} {
    source $::env(CLOCK_RC)
} else {
    read_spef $::env(CLOCK_SPEF)
}
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate
if {$estimated} {
    estimate_parasitics -placement
}

set clock [expr {[info exists ::env(CLOCK_NAME)] ? $::env(CLOCK_NAME) : "clk"}]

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

proc centre {inst} {
    set box [$inst getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The clock input of a tree cell: a gate's CLK, else its only input
proc clock_input {inst} {
    set input NULL
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            return $iterm
        }
        if {$input eq "NULL" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set input $iterm
        }
    }
    return $input
}

# SINKS AND TREE CELLS
# Each register clock pin with its arrival and the tree cells above it, from
# the pin up to the port; each tree cell once, with the arrival at its output,
# its fanout and the span of the net it drives.
set sinks [open $::env(SINKS_FILE) w]
set tree [open $::env(TREE_FILE) w]
puts $sinks "sink\tcell\tx\ty\tarrival_ns\tpath"
puts $tree "cell\tmaster\tx\ty\tarrival_ns\tfanout\tnet\tspan_um"
set listed [dict create]
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set path {}
    set iterm [sta::sta_to_db_pin $pin]
    while {$iterm ne "NULL"} {
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        set name [$cell getName]
        lappend path $name
        if {![dict exists $listed $name]} {
            dict set listed $name 1
            set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
            set box [$net getTermBBox]
            puts $tree [join [list $name [[$cell getMaster] getName] {*}[centre $cell] \
                [format %.4f [rise_arrival [lindex $output 0] $clock]] [expr {[$net getITermCount] - 1}] \
                [$net getName] [format %.0f [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]]] "\t"]
        }
        set iterm [clock_input $cell]
    }
    puts $sinks [join [list [$inst getName] [[$inst getMaster] getName] {*}[centre $inst] \
        [format %.4f [rise_arrival $pin $clock]] [join $path ,]] "\t"]
}
close $sinks
close $tree
puts "Clock sinks: [dict size $listed] tree cells above the sinks of $clock"
