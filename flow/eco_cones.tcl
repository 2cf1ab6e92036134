# ECO CONES
# Reads the netlist of the patched RTL and writes what the ECO copies into the
# routed database: the new registers, the registers whose function changed,
# and the logic of their input cones. A cone ends at a register or macro
# output, at an input port, or at a bank's clip net. Each end is written as a
# reference that the ECO resolves in the database, since gate and net names
# differ between the two syntheses and only register names match.
foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
}
read_verilog $::env(ECO_NETLIST)
link_design $::env(ECO_DESIGN)

set block [ord::get_db_block]
source $::env(ECO_FLOW_DIR)/eco_common.tcl

proc read_lines {path} {
    set file [open $path]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    return $lines
}

# REGISTERS
set start_registers {}
foreach name [read_lines $::env(ECO_START_REGISTERS)] {
    dict set start_registers $name 1
}

set new_registers {}
foreach inst [$block getInsts] {
    if {[is_register $inst] && ![dict exists $start_registers [$inst getName]]} {
        lappend new_registers $inst
    }
}

# A register changes when its next state differs, as the equivalence run
# between the two syntheses found, or when it reads a new register.
set changed {}
foreach name [read_lines $::env(ECO_CHANGED)] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: changed register $name is not in the patched netlist"
    }
    dict set changed $name $inst
}

set frontier {}
foreach inst $new_registers {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend frontier [$iterm getNet]
        }
    }
}
set visited {}
while {[llength $frontier] > 0} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            if {[dict exists $start_registers [$inst getName]] && ![is_clock_pin $iterm]} {
                dict set changed [$inst getName] $inst
            }
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend frontier [$output getNet]
            }
        }
    }
}

# CLIP NETS
# Each bank's clip net, and the nets of its buffer and inverter tree, are
# ends of every cone. A clip value of 1 marks a net that is high on a clip.
set clip_values {}
foreach bank {0 1} {
    foreach {net value} [clip_tree $block $bank] {
        dict set clip_values [$net getName] [list $bank $value]
    }
}

# CONES
# Walk back from every input pin of a target register except its clock.
set copied {}
set ends {}
set targets [concat $new_registers [dict values $changed]]

# A net behind buffers ends where its source does, since the database has a
# buffered copy of every source near its loads. Inverters are copied.
proc reference {net} {
    global clip_values start_registers changed
    while {1} {
        set driver [net_driver $net]
        if {$driver ne "NULL" && [llength [input_iterms [$driver getInst]]] == 0} {
            return [list tie [[[$driver getInst] getMaster] getName] [[$driver getMTerm] getName]]
        }

        # A reset that an unchanged register also takes is that register's
        # reset net in the database.
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "RESET_B" && [dict exists $start_registers [$inst getName]]
                && ![dict exists $changed [$inst getName]]} {
                return [list pin [$inst getName] RESET_B]
            }
        }
        if {[dict exists $clip_values [$net getName]]} {
            return [list clip {*}[dict get $clip_values [$net getName]]]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            error "ECO: net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[is_register $inst]} {
            return [list output [$inst getName] [[$driver getMTerm] getName]]
        }
        if {[buffer_kind $inst] <= 0} {
            return [list net [$net getName]]
        }
        set net [[input_iterm $inst] getNet]
    }
}

# A changed register keeps its reset, so only its data input is followed.
set pending {}
foreach inst $targets {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [is_clock_pin $iterm] || [$iterm getNet] eq "NULL"} continue
        if {[lsearch -exact $new_registers $inst] < 0 && [[$iterm getMTerm] getName] ne "D"} continue
        lappend pending [$iterm getNet]
    }
}
while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set end [reference $net]
    if {[lindex $end 0] ne "net"} {
        dict set ends [$net getName] $end
        continue
    }
    set net [$block findNet [lindex $end 1]]
    set inst [[net_driver $net] getInst]
    if {[dict exists $copied [$inst getName]]} continue
    dict set copied [$inst getName] $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
        }
    }
}

# CLOCKS
# A new register hangs on a port's clock or on a clock gate's output.
proc clock_source {inst} {
    set clock_pin [clock_iterm $inst]
    set net [$clock_pin getNet]
    while {1} {
        foreach bterm [$net getBTerms] {
            return [list port [$bterm getName]]
        }
        set driver [net_driver $net]
        set driver_inst [$driver getInst]
        if {[is_register $driver_inst]} {
            return [list gate [$driver_inst getName]]
        }
        set net [[input_iterm $driver_inst] getNet]
    }
}

# PATCH FILE
proc connections {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [is_clock_pin $iterm]} continue
        if {[$iterm isOutputSignal]} {
            lappend pins [[$iterm getMTerm] getName] [list net [$net getName]]
        } else {
            lappend pins [[$iterm getMTerm] getName] [reference $net]
        }
    }
    return $pins
}

set out [open $::env(ECO_CONES) w]
puts $out "# Generated by flow/eco_cones.tcl from $::env(ECO_NETLIST)."
foreach inst $new_registers {
    set master [[$inst getMaster] getName]
    puts $out [list register new [$inst getName] $master [clock_source $inst] [connections $inst]]
}
foreach inst [dict values $changed] {
    if {[lsearch -exact $new_registers $inst] >= 0} continue
    puts $out [list register changed [$inst getName] [[$inst getMaster] getName] {} [list D [reference [[$inst findITerm D] getNet]]]]
}
foreach inst [dict values $copied] {
    puts $out [list cell [$inst getName] [[$inst getMaster] getName] [connections $inst]]
}
close $out

puts "ECO cones: [llength $new_registers] new registers, [expr {[dict size $changed]}] changed, [dict size $copied] cells copied"
foreach {name end} $ends {
    if {[lindex $end 0] eq "clip"} {
        puts "ECO cones: cone ends at the clip net of bank [lindex $end 1] ($name, high on a clip: [lindex $end 2])"
    }
}
