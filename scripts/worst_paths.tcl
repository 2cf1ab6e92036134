set corner $::env(PATHS_CORNER)
set side [dict get {slow max fast min} $corner]

# A routed layout is read with its extraction. Before routing, PATHS_WIRES
# names how wires count: "placement" estimates them from a placed DEF with
# the layers' resistance and capacitance (PATHS_RC), and "none" times a
# synthesized netlist (PATHS_NETLIST) with ideal wires and clocks.
set wires [expr {[info exists ::env(PATHS_WIRES)] ? $::env(PATHS_WIRES) : "extracted"}]
set layout [dict get {extracted PATHS_DEF placement PATHS_DEF none PATHS_NETLIST} $wires]
set inputs [concat $::env(PATHS_LIBS) $::env(PATHS_LEFS) $::env($layout) $::env(PATHS_SDC)]
if {$wires eq "extracted"} {
    lappend inputs $::env(PATHS_SPEF)
} elseif {$wires eq "placement"} {
    lappend inputs $::env(PATHS_RC)
}
foreach file $inputs {
    if {![file isfile $file]} {
        error "missing input $file"
    }
}

# DESIGN
foreach lib $::env(PATHS_LIBS) {
    read_liberty $lib
}
foreach lef $::env(PATHS_LEFS) {
    read_lef $lef
}
if {$wires eq "none"} {
    read_verilog $::env(PATHS_NETLIST)
    link_design $::env(PATHS_TOP)
} else {
    read_def $::env(PATHS_DEF)
}
if {$wires eq "extracted"} {
    read_spef $::env(PATHS_SPEF)
}

proc captured {script} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$status} {
        error $message
    }
    return $text
}

# EXTRACTION COVERS THE DESIGN
if {$wires eq "extracted"} {
    # A driver may lack parasitics only where nothing loads it (unread ports and
    # macro outputs). Any other gap means that the parasitics are of another layout.
    set annotation [captured {report_parasitic_annotation -report_unannotated}]
    if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.} \
            $annotation -> unannotated names partial]} {
        error "cannot read the parasitic annotation report"
    }
    if {$partial > 0} {
        error "$partial drivers are partly missing from $::env(PATHS_SPEF)"
    }
    set listed 0
    foreach name [split [string trim $names] "\n"] {
        set name [string trim $name]
        incr listed
        if {[llength [get_ports -quiet $name]]} {
            set net [get_nets -quiet $name]
        } else {
            set net [get_nets -quiet -of_objects [get_pins $name]]
        }
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            error "$name drives a net that $::env(PATHS_SPEF) does not hold"
        }
    }
    if {$listed != $unannotated} {
        error "read $listed of $unannotated unannotated drivers"
    }
}

# CONSTRAINTS
# Read behind the built tree, as in the sign-off, so that the port budgets
# count from the registers' mean clock arrival. The derates stay in. Before
# the tree, clocks are ideal.
if {$wires eq "extracted"} {
    set ::clock_tree_built 1
    read_sdc $::env(PATHS_SDC)
    set_propagated_clock [all_clocks]
} else {
    read_sdc $::env(PATHS_SDC)
}
if {$wires eq "placement"} {
    source $::env(PATHS_RC)
    estimate_parasitics -placement
}

proc matching {kind patterns args} {
    set found [get_$kind -quiet {*}$args $patterns]
    if {![llength $found]} {
        error "no $kind match $patterns"
    }
    return $found
}

# What the report needs of a path end, read at once: a later search or
# arrival query may free the path ends. The points are {pin arrival} pairs,
# and the launch clock pin is the one ahead of the first point.
proc facts {label end} {
    set points [lmap point [get_property $end points] {
        list [get_property $point pin] [get_property $point arrival]
    }]
    set pins [lreverse [[$end path] pins]]
    set clock_pin [lindex $pins [expr {[lsearch -exact $pins [lindex $points 0 0]] - 1}]]
    list $label [get_property $end startpoint] [get_property $end endpoint] [get_property $end slack] \
        $points $clock_pin
}

# Stages of a path, each a cell or input port with the net it drives, as
# {delay name cell}, largest first. The first cell of a register or macro
# path counts from the launching edge at its clock pin.
proc stages {points clock_pin side} {
    set stages {}
    for {set index 0} {$index < [llength $points] - 1} {incr index} {
        lassign [lindex $points $index] pin arrival
        set next [lindex $points $index+1 1]
        if {[get_property $pin is_port]} {
            if {[get_property $pin direction] eq "input"} {
                lappend stages [list [expr {$next - $arrival}] [get_full_name $pin] "input port"]
            }
            continue
        }
        if {[get_property $pin direction] ne "output"} continue
        if {$index > 0} {
            set begin [lindex $points $index-1 1]
        } else {
            set launch {}
            foreach edge [get_timing_edges -from $clock_pin -to $pin] {
                foreach arc [$edge timing_arcs] {
                    lappend launch [$arc from_edge_name]
                }
            }
            set launch [lsort -unique $launch]
            if {[llength $launch] != 1} {
                error "no single launching edge at [get_full_name $clock_pin]"
            }
            set begin [get_property $clock_pin arrival_${side}_$launch]
        }
        set instance [$pin instance]
        lappend stages [list [expr {$next - $begin}] [get_full_name $instance] [get_property $instance ref_name]]
    }
    lsort -real -decreasing -index 0 $stages
}

# One entry per path: label, startpoint, endpoint, slack, arrival, the three
# largest stages and the full report.
proc describe {facts side arguments} {
    lassign $facts label startpoint endpoint slack points clock_pin
    set largest [lrange [stages $points $clock_pin $side] 0 2]
    dict set arguments -to $endpoint
    set text [captured {
        report_checks -path_delay $side {*}$arguments -group_path_count 1 -endpoint_path_count 1 \
            -format full_clock_expanded -fields {slew cap fanout} -digits 3
    }]
    if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
        error "no report of the path to [get_full_name $endpoint]"
    }
    list $label [get_full_name $startpoint] [get_full_name $endpoint] $slack [lindex $points end 1] $largest $text
}

proc worst {label side arguments} {
    set ends [find_timing_paths -path_delay $side {*}$arguments -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        error "no timed path"
    }
    describe [facts $label [lindex $ends 0]] $side $arguments
}

set paths {}
set failures {}

if {$side eq "max"} {
    # PATH CLASSES
    set fft_registers {}
    foreach name {read_data twiddle_cosine twiddle_sine imaginary_pass hold_imag hold_negative_real cosine_low \
            cosine_high sine_low sine_high twiddle_product real_sum real_difference b_result} {
        lappend fft_registers "u_engine*.u_fft.$name*"
    }
    set classes {
        "all paths" {}
        "accumulate loop" {
            -from {matching cells u_bank*.u_accumulator.*}
            -to {matching cells {u_bank*.u_accumulator.sum[* u_bank*.u_accumulator.forward_sum[*}}
        }
        "CIC integrator" {
            -from {matching cells u_window*.u_ddc.*}
            -to {matching cells u_window*.u_ddc.integrator_*}
        }
        "window buffer read" {
            -from {matching cells u_window*.u_buffer.u_sram}
            -to {matching cells u_crossbar.*}
        }
        "bank read" {
            -from {matching cells u_bank*.u_sums.u_sram}
        }
        "FFT butterfly" {
            -from {matching cells $fft_registers}
            -to {matching cells [concat $fft_registers {u_engine*.u_fft.sram_write_data[*}]}
        }
        "scheduler grant" {
            -from {matching cells u_scheduler.*}
            -to {matching cells u_scheduler.grant_*}
        }
        "crossbar select" {
            -from {matching cells {u_scheduler.grant_* u_crossbar.*}}
            -to {matching cells u_crossbar.*}
        }
        "window counter read" {
            -from {matching cells {u_scheduler.status_*}}
            -to {matching cells u_config.s_axil_rdata*}
        }
        "clk to cfg_clk" {
            -from {matching clocks clk}
            -to {matching clocks cfg_clk}
        }
        "cfg_clk to clk" {
            -from {matching clocks cfg_clk}
            -to {matching clocks clk}
        }
        "adc inputs" {
            -from {matching ports adc_*}
        }
        "m_axis inputs" {
            -from {matching ports m_axis_* -filter "direction == input"}
        }
        "m_axis outputs" {
            -to {matching ports m_axis_* -filter "direction == output"}
        }
        "s_axil inputs" {
            -from {matching ports s_axil_* -filter "direction == input"}
        }
        "s_axil outputs" {
            -to {matching ports s_axil_* -filter "direction == output"}
        }
        "SRAM write" {
            -to {sram_write_pins}
        }
        "clock gate enable" {
            -to {clock_gate_enables}
        }
    }

    # An ECO's layout adds the paths through its cells and into the
    # saturation event registers.
    if {[llength [get_cells -quiet eco1_*]]} {
        lappend classes "through ECO cells" {
            -through {matching cells eco1_*}
        } "saturation event" {
            -to {matching cells u_bank*.u_accumulator.clip_event*}
        }
    }

    # A timing ECO's cells
    if {[llength [get_cells -quiet teco_*]]} {
        lappend classes "through timing ECO cells" {
            -through {matching cells teco_*}
        }
    }

    # Data, address and write enable pins of every macro, found by master,
    # whatever the instance names.
    proc sram_write_pins {} {
        set pins {}
        foreach instance [[ord::get_db_block] getInsts] {
            if {![[$instance getMaster] isBlock]} continue
            foreach pin [get_pins -of_objects [get_cells [$instance getName]]] {
                if {[regexp {^[AB]_(DIN|ADDR|WEN)} [get_property $pin lib_pin_name]]} {
                    lappend pins $pin
                }
            }
        }
        if {![llength $pins]} {
            error "no SRAM data, address or write enable pin"
        }
        return $pins
    }

    # Clock gates are found by cell, since synthesis names the ones it infers.
    proc clock_gate_enables {} {
        set gates [matching cells * -hierarchical -filter "ref_name =~ sg13g2_slgcp_*"]
        set enables [get_pins -of_objects $gates -filter "lib_pin_name == GATE"]
        if {[llength $enables] != [llength $gates]} {
            error "[llength $gates] clock gates but [llength $enables] enable pins"
        }
        return $enables
    }

    foreach {label query} $classes {
        set arguments {}
        if {[catch {
            foreach {option objects} $query {
                lappend arguments $option [eval $objects]
            }
            lappend paths [worst $label max $arguments]
        } message]} {
            lappend failures [list $label $message]
        }
    }
} else {
    # HOLD ENDPOINTS
    set hold_count 10
    set ends [find_timing_paths -path_delay min -group_path_count $hold_count -endpoint_path_count 1 -sort_by_slack]
    set hold_ends {}
    foreach end $ends {
        set endpoint [get_property $end endpoint]
        if {[dict exists $hold_ends $endpoint]} continue
        dict set hold_ends $endpoint [facts "[expr {[dict size $hold_ends] + 1}] [$end check_role]" $end]
        if {[dict size $hold_ends] == $hold_count} break
    }
    dict for {endpoint end_facts} $hold_ends {
        lappend paths [describe $end_facts min {}]
    }
    if {[dict size $hold_ends] < $hold_count} {
        lappend failures [list hold "[dict size $hold_ends] endpoints found, $hold_count wanted"]
    }

    # GATE ENABLE HOLD
    # A gate is clocked earlier than its registers, so its enables are the
    # hold paths that gating adds.
    if {[catch {
        set gates [matching cells * -hierarchical -filter "ref_name =~ sg13g2_slgcp_*"]
        set enables [get_pins -of_objects $gates -filter "lib_pin_name == GATE"]
        lappend paths [worst "clock gate enable" min [list -to $enables]]
    } message]} {
        lappend failures [list "clock gate enable" $message]
    }
}

# REPORT
proc table {rows} {
    set widths [lrepeat [llength [lindex $rows 0]] 0]
    foreach row $rows {
        set column 0
        foreach cell $row {
            lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
            incr column
        }
    }
    lmap row $rows {
        set line ""
        foreach cell $row width $widths {
            set align [expr {[string is double -strict $cell] ? "" : "-"}]
            append line [format "%${align}*s  " $width $cell]
        }
        string trimright $line
    }
}

set check [dict get {max setup min hold} $side]
set lines {}
set wiring [dict get {extracted "extracted parasitics" placement "wires estimated from placement, ideal clocks" \
    none "ideal wires and clocks"} $wires]
lappend lines "Worst $check paths, $corner corner, functional constraints, $wiring"
lappend lines "Layout: $::env($layout)"
if {$wires eq "extracted"} {
    lappend lines "Parasitics: $::env(PATHS_SPEF)"
}
lappend lines "Liberty: [join $::env(PATHS_LIBS) {, }]"
lappend lines ""

set heading [dict get {max class min rank} $side]
set summary [list [list $heading "slack ns" "arrival ns" startpoint endpoint]]
set largest [list [list $heading "largest stages, ns"]]
foreach path $paths {
    lassign $path label start end slack arrival stages
    lappend summary [list $label [format %.3f $slack] [format %.3f $arrival] $start $end]
    lappend largest [list $label [join [lmap stage $stages {
        lassign $stage delay name cell
        format "%.3f %s (%s)" $delay $name $cell
    }] ", "]]
}
foreach failure $failures {
    lappend summary [list [lindex $failure 0] "no path" - - -]
}
lappend lines {*}[table $summary] ""
lappend lines {*}[table $largest] ""

foreach path $paths {
    lassign $path label start end slack arrival stages text
    lappend lines "=== $label"
    lappend lines "Startpoint: $start"
    lappend lines "Endpoint: $end"
    lappend lines [format "Slack: %.3f ns" $slack]
    foreach stage $stages {
        lassign $stage delay name cell
        lappend lines [format "Stage: %.3f ns %s (%s)" $delay $name $cell]
    }
    lappend lines "" [string trimright $text] ""
}
foreach failure $failures {
    lassign $failure label message
    lappend lines "=== $label" "No path: $message" ""
}

set file [open $::env(PATHS_REPORT) w]
puts $file [join $lines "\n"]
close $file
puts [join [table $summary] "\n"]

if {[llength $failures]} {
    foreach failure $failures {
        lassign $failure label message
        puts "Worst paths, $corner corner, $label: $message"
    }
    exit 1
}
puts "Worst paths, $corner corner: [llength $paths] paths reported"
