# LIBRARIES
# The standard cells come first, since the first Liberty sets the units.
read_liberty {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)
set_dont_use $::env(SYNTH_DONT_USE)
# Each constant output gets a tie cell of its own, which scan stitching
# replaces at the scan outputs.
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_thread_count $::env(NUM_CORES)

# DESIGN
read_rtl -top $::env(DESIGN_NAME) {*}$::env(VERILOG_FILES)
set_reset_inputs {rst_n cfg_rst_n}

# Registers keep their names and stay even where they are constant or equal
# to others, so that sign-off can pair them with the RTL's, and none stores
# its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# CLOCK GATES
# Instantiated gates stay, even one whose enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8

# SYNTHESIS
synthesize -stages $::env(SYNTH_STAGES)

report_results > $::env(SYNTH_REPORTS)/results.txt
report_cell_usage > $::env(SYNTH_REPORTS)/cells.txt
report_checks -path_count 20 > $::env(SYNTH_REPORTS)/paths.txt
write_netlist $::env(SYNTH_NETLIST)
write_register_record $::env(SYNTH_REPORTS)/registers.tsv

# UNITS
# The netlist is flat, so each cell counts for the unit of the first register
# whose input cone holds it. A unit is a module instance of the top, as
# u_window[0].u_ddc or u_scheduler, or a generate block of the top for its
# own registers. Cells that feed no register count for the top.
set owner {}
set registers {}
foreach register [all_registers -cells] {
    set name [get_full_name $register]
    set path [lrange [split $name .] 0 end-1]
    if {[llength $path] == 0} {
        set unit "(top)"
    } elseif {[llength $path] > 1 && [string match {*\]} [lindex $path 0]]} {
        set unit [join [lrange $path 0 1] .]
    } else {
        set unit [lindex $path 0]
    }
    dict incr registers $unit
    foreach cell [get_fanin -to [get_pins $name/D] -only_cells] {
        set cell_name [get_full_name $cell]
        if {![dict exists $owner $cell_name]} {
            dict set owner $cell_name $unit
        }
    }
}

set count {}
set area {}
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} {
        continue
    }
    set name [get_full_name $cell]
    set unit [expr {[dict exists $owner $name] ? [dict get $owner $name] : "(top)"}]
    set kind [expr {[get_property $cell is_buffer] ? "buffers" : "logic"}]
    dict incr count $unit,$kind
    dict set area $unit [expr {([dict exists $area $unit] ? [dict get $area $unit] : 0.0) + [get_property $cell area]}]
}

set table [open $::env(SYNTH_UNITS) w]
puts $table [format "%-24s %9s %9s %9s %12s" unit registers logic buffers area_um2]
foreach unit [lsort -dictionary [dict keys $area]] {
    set values {}
    foreach key [list $unit $unit,logic $unit,buffers] dictionary [list $registers $count $count] {
        lappend values [expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : 0}]
    }
    puts $table [format "%-24s %9d %9d %9d %12.1f" $unit {*}$values [dict get $area $unit]]
}
close $table
