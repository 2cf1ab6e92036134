# QUERIES SHARED BY THE ECO SCRIPTS
# They run on the patched netlist and on the routed database alike.

# Names with the escapes of the netlist taken out
proc plain_name {inst} {
    string map {\\ ""} [$inst getName]
}

proc is_register {inst} {
    [$inst getMaster] isSequential
}

proc is_clock_pin {iterm} {
    expr {[[$iterm getMTerm] getIoType] eq "INPUT"
          && ([[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK")}
}

proc clock_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[is_clock_pin $iterm]} {
            return $iterm
        }
    }
    error "ECO: [$inst getName] has no clock pin"
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_iterms {inst} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    error "ECO: [$inst getName] has no input"
}

proc lib_cell {master_name} {
    set cells [get_lib_cells */$master_name]
    if {[llength $cells] == 0} {
        error "ECO: no Liberty cell for $master_name"
    }
    lindex $cells 0
}

# 1 for a buffer, -1 for an inverter, 0 for anything else
proc buffer_kind {inst} {
    set cell [lib_cell [[$inst getMaster] getName]]
    if {[get_property $cell is_buffer]} {
        return 1
    }
    if {[get_property $cell is_inverter]} {
        return -1
    }
    return 0
}

# The net behind a chain of buffers and inverters, and whether it is inverted.
proc tree_root {net} {
    set inverted 0
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set kind [buffer_kind [$driver getInst]]
        if {$kind == 0} break
        if {$kind < 0} {
            set inverted [expr {!$inverted}]
        }
        set net [[input_iterm [$driver getInst]] getNet]
    }
    list $net $inverted
}

# The net behind a chain of buffers alone
proc buffer_root {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [buffer_kind [$driver getInst]] != 1} {
            return $net
        }
        set net [[input_iterm [$driver getInst]] getNet]
    }
}

# Every net that a net reaches through buffers and inverters, each with 1 if
# it is inverted against the first.
proc tree_nets {root} {
    set nets [list $root 0]
    set pending [list $root 0]
    while {[llength $pending] > 0} {
        lassign [lrange $pending end-1 end] net inverted
        set pending [lrange $pending 0 end-2]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set kind [buffer_kind $inst]
            if {$kind == 0} continue
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set value [expr {$kind < 0 ? !$inverted : $inverted}]
                lappend nets [$output getNet] $value
                lappend pending [$output getNet] $value
            }
        }
    }
    return $nets
}

# The value that an input pin must take to force a cell's output to a value,
# whatever the other inputs do, or "" if no value does.
proc forcing_value {inst pin output_value} {
    set master [[$inst getMaster] getName]
    set output [[net_driver_of_inst $inst] getMTerm]
    set function [get_property [lindex [get_lib_pins */$master/[$output getName]] 0] function]
    set others {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne $pin} {
            lappend others [[$iterm getMTerm] getName]
        }
    }
    foreach value {0 1} {
        set forced 1
        for {set pattern 0} {$pattern < (1 << [llength $others])} {incr pattern} {
            set expression [string map {* && + ||} $function]
            set expression [regsub -all "\\m$pin\\M" $expression $value]
            set bit 0
            foreach other $others {
                set expression [regsub -all "\\m$other\\M" $expression [expr {($pattern >> $bit) & 1}]]
                incr bit
            }
            if {[expr $expression] != $output_value} {
                set forced 0
                break
            }
        }
        if {$forced} {
            return $value
        }
    }
    return ""
}

proc net_driver_of_inst {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "ECO: [$inst getName] has no output"
}

# CLIP TREE
# The clip net of a bank selects 0xFFFF_FFFF for the 32 sum bits. It is the
# net that most sum bits' input cells read, through buffers and inverters, and
# on which one value forces every such cell to give a 1. Returns the nets of
# its tree, each with its value on a clip.
proc clip_tree {block bank} {
    set bit_cells {}
    foreach inst [$block getInsts] {
        if {![string match "u_bank\\\[$bank\\\].u_accumulator.sum\\\[*\\\]\$*" [plain_name $inst]]} continue
        lassign [tree_root [[$inst findITerm D] getNet]] cell_net inverted
        lappend bit_cells [[net_driver $cell_net] getInst] [expr {!$inverted}]
    }
    if {[llength $bit_cells] != 64} {
        error "ECO: bank $bank has [expr {[llength $bit_cells] / 2}] sum bits, not 32"
    }

    set readers {}
    foreach {cell output_value} $bit_cells {
        foreach iterm [$cell getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [tree_root [$iterm getNet]] root inverted
            dict lappend readers [$root getName] [list $cell [[$iterm getMTerm] getName] $inverted $output_value $root]
        }
    }
    set best ""
    set count 0
    dict for {name uses} $readers {
        if {[llength $uses] > $count} {
            set best $name
            set count [llength $uses]
        }
    }
    if {$count < 24} {
        error "ECO: no net of bank $bank reaches more than $count sum bits"
    }

    set root_value ""
    foreach use [dict get $readers $best] {
        lassign $use cell pin inverted output_value root
        set value [forcing_value $cell $pin $output_value]
        if {$value eq ""} {
            error "ECO: the clip net of bank $bank does not force [$cell getName] to all ones"
        }
        set value [expr {$value ^ $inverted}]
        if {$root_value ne "" && $value != $root_value} {
            error "ECO: the clip net of bank $bank forces sum bits with both values"
        }
        set root_value $value
    }

    set tree {}
    foreach {net inverted} [tree_nets $root] {
        lappend tree $net [expr {$root_value ^ $inverted}]
    }
    return $tree
}
