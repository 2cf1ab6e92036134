foreach lib $::env(PATHS_LIBS) {
    read_liberty $lib
}
foreach lef $::env(PATHS_LEFS) {
    read_lef $lef
}
read_def $::env(PATHS_DEF)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

proc matching {kind patterns args} {
    set found [get_$kind -quiet {*}$args $patterns]
    if {![llength $found]} {
        error "no $kind match $patterns"
    }
    return $found
}

# CLEAR INPUTS
# The saturation clear's toggle, mask and mask gate, and in ECO 2's layout
# the drop clear's toggle and mask, found by the ECO's net names at their
# data inputs (PATHS_NETS).
set ends [matching pins {u_config.clear_toggle*/D u_config.clear_mask*/D u_config.u_clear_gate.u_cell/GATE}]
foreach name $::env(PATHS_NETS) {
    set loads [get_pins -of_objects [matching nets $name] -filter "direction == input"]
    if {[llength $loads] != 1} {
        error "net $name has [llength $loads] loads, not one register input"
    }
    lappend ends {*}$loads
}
puts "clear inputs: [llength $ends]"

set failures 0
set report [open $::env(PATHS_REPORT) w]

# NO PATH FROM THE SYNCHRONIZER
# The synchronizer's output asserts through its flops' reset arcs, which
# timing does not follow, so no clear may take it directly.
set synchronizer [get_pins -of_objects [matching cells u_cfg_reset.*] -filter "name == CLK"]
foreach end $ends {
    if {[llength [find_timing_paths -from $synchronizer -to $end -path_delay max]]} {
        incr failures
        puts $report "FAIL [get_full_name $end]: takes the synchronizer's output"
    }
}

# TIMED FROM THE CLEAR RESET REGISTER
# In a layout from synthesis the register is u_config.clear_rst_n (the
# cells of that name with a clock pin: the tie cell of its reset pin takes
# the name too); in a metal-only mend it is the spare flop that drives the inverter
# of net resets_clear_far_0. Each clear input must have a path from its clock
# pin, launched and captured by cfg_clk, with positive slack.
set far [get_nets -quiet resets_clear_far_0]
set synthesized {}
foreach cell [get_cells -quiet u_config.clear_rst_n*] {
    if {[llength [get_pins -quiet -of_objects $cell -filter "name == CLK"]]} {
        lappend synthesized $cell
    }
}
if {[llength $synthesized] == 1 && ![llength $far]} {
    set register [lindex $synthesized 0]
    puts $report "clear reset register [get_full_name $register]"
} elseif {![llength $far]} {
    incr failures
    puts $report "FAIL no clear reset register: [llength $synthesized] registers u_config.clear_rst_n, and no net resets_clear_far_0"
    set ends {}
} else {
    set inverter_output [get_pins -of_objects $far -filter "direction == output"]
    set inverter_input [get_pins -of_objects [get_cells -of_objects $inverter_output] -filter "direction == input"]
    set register_output [get_pins -of_objects [get_nets -of_objects $inverter_input] -filter "direction == output"]
    set register [get_cells -of_objects $register_output]
    puts $report "clear reset register [get_full_name $register]"
}
foreach end $ends {
    set paths [find_timing_paths -from [get_pins -of_objects $register -filter "name == CLK"] -to $end -path_delay max]
    if {![llength $paths]} {
        incr failures
        puts $report "FAIL [get_full_name $end]: no timed path from the clear reset register"
        continue
    }
    set path [lindex $paths 0]
    set launch [get_full_name [get_property $path startpoint_clock]]
    set capture [get_full_name [get_property $path endpoint_clock]]
    set slack [get_property $path slack]
    if {$launch ne "cfg_clk" || $capture ne "cfg_clk" || $slack < 0} {
        incr failures
        puts $report [format "FAIL %s: launched by %s, captured by %s, slack %.3f ns" [get_full_name $end] $launch $capture $slack]
    } else {
        puts $report [format "timed %s: from %s, cfg_clk to cfg_clk, slack %.3f ns" [get_full_name $end] \
            [get_full_name [get_cells -of_objects [get_property $path startpoint]]] $slack]
    }
}
close $report

if {$failures > 0} {
    error "$failures failures: a clear input is not timed from the clear reset register alone"
}
puts "every clear input is timed from the clear reset register on cfg_clk"
