foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set design [$block getName]
set file $::env(VIEW_FILE)

switch $::env(VIEW) {
    lef {
        # NOTCH
        # The notch's obstructions keep the block's own router out of it. They are
        # taken off in this session only, so that the abstract leaves the notch to
        # the chip on every layer.
        set notch {}
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getType] ne "ROUTING"} {
                continue
            }
            set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            odb::dbObstruction_destroy $obstruction
        }
        if {$notch eq ""} {
            error "Views: no routing obstruction marks the notch"
        }
        lassign $notch notch_x notch_y
        set die [$block getDieArea]
        if {[$die xMax] != [lindex $notch 2] || [$die yMax] != [lindex $notch 3]} {
            error "Views: the notch is not the northeast corner of the die"
        }

        # No pin may reach into the notch, where the chip's cells sit.
        foreach bterm [$block getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
                        error "Views: pin [$bterm getName] lies in the notch"
                    }
                }
            }
        }

        # ABSTRACT
        set raw_file $file.raw
        write_abstract_lef -bloat_occupied_layers $raw_file
        set source [open $raw_file]
        set text [read $source]
        close $source
        file delete $raw_file
        if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text obstruction_range]} {
            error "Views: the abstract has no obstructions"
        }
        set occupied [regexp -all -inline {LAYER (\S+) ;} [string range $text {*}$obstruction_range]]
        set occupied [dict values $occupied]

        # OUTLINE
        # The OVERLAP shapes give the L to a placer that reads them, and every
        # layer that the block uses is blocked over the L alone. TopMetal1 holds
        # only the supply straps, which are the pins, so it gets no obstruction.
        set pin_layer TopMetal1
        set west_arm [lmap value [list 0 0 $notch_x [$die yMax]] { ord::dbu_to_microns $value }]
        set foot [lmap value [list $notch_x 0 [$die xMax] $notch_y] { ord::dbu_to_microns $value }]
        set shapes "      RECT $west_arm ;\n      RECT $foot ;\n"
        set obstructions "  OBS\n    LAYER OVERLAP ;\n$shapes"
        foreach layer $occupied {
            if {$layer eq $pin_layer} {
                continue
            }
            if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
                error "Views: the block uses $layer, which belongs to the chip"
            }
            append obstructions "    LAYER $layer ;\n$shapes"
        }
        append obstructions "  END\n"
        set text [string replace $text {*}$obstruction_range "\n$obstructions"]

        # The chip places one copy mirrored.
        regsub {\n(  SIZE [^\n]*\n)} $text "\n\\1  SYMMETRY X Y ;\n" text
        set target [open $file w]
        puts -nonewline $target $text
        close $target
    }

    verilog {
        # NETLIST
        # Fill cells hold no devices, so they are left out. Decap cells share
        # their LEF class but hold MOS capacitors, so they stay for the chip's
        # LVS.
        set fillers {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                if {[$master getType] eq "CORE_SPACER" && ![string match *decap* [$master getName]]} {
                    lappend fillers [$master getName]
                }
            }
        }
        write_verilog -remove_cells $fillers $file
    }

    sdc {
        # CONSTRAINTS
        # Read behind the built tree, the port budgets name the register nearest
        # the mean clock arrival, and the written file keeps that register.
        read_spef $::env(VIEW_SPEF)
        set ::clock_tree_built 1
        read_sdc $::env(VIEW_SDC)
        set_propagated_clock [all_clocks]
        write_sdc $file
    }

    liberty {
        # TIMING MODEL
        # The model would count the inputs' driving cell into every arc, the clock
        # port's included, so the constraints are read without set_driving_cell.
        # scan_en is left free, so that the model also holds the shift arcs.
        set source [open $::env(VIEW_SDC)]
        set lines [split [read $source] "\n"]
        close $source
        set lines [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
        set constraints [file tempfile constraints_file model.sdc]
        puts $constraints [join $lines "\n"]
        close $constraints

        read_spef $::env(VIEW_SPEF)
        set ::clock_tree_built 1
        set ::env(SCAN_EN_FREE) 1
        read_sdc $constraints_file
        file delete $constraints_file
        set_propagated_clock [all_clocks]
        write_timing_model -library_name [file rootname [file tail $file]] -cell_name $design $file
    }

    default {
        error "Views: no view named $::env(VIEW)"
    }
}
