source [file join [file dirname [info script]] picture_style.tcl]
gui::set_display_controls "Nets/*" visible false
mark_macros 0

# USED SPARES AND THEIR WIRES
# A spare is used once an input leaves its cluster's tie nets. Used spares
# are in highlight group 2, the other spares in group 1, and the nets of
# the ECO in group 4.
set used 0
set unused 0
set nets {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} $name -> cluster type] || $type in {tielo tiehi}} {
        continue
    }
    set tied 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && ![regexp {^spare_\d+_(low|high)$} [$net getName]]
                && [[$iterm getMTerm] getName] ni {CLK SCD SCE}} {
            set tied 0
        }
    }
    if {$tied} {
        gui::highlight_inst $name 1
        incr unused
        continue
    }
    gui::highlight_inst $name 2
    incr used
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [[$iterm getMTerm] getName] ni {CLK SCD SCE}} {
            dict set nets [$net getName] 1
        }
    }
}
foreach name [dict keys $nets] {
    gui::highlight_net $name 4
}
puts "Picture: $used spares used, $unused left, [dict size $nets] nets shaded"

save_image -width 1200 $::env(IMAGE_FILE)
