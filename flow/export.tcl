read_db $::env(LAYOUT_DB)

# Ports that a reader must not see go first, with their nets.
if {[info exists ::env(LAYOUT_REMOVE_PORTS)]} {
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
        if {[string match "$::env(LAYOUT_REMOVE_PORTS)*" [$bterm getName]]} {
            odb::dbBTerm_destroy $bterm
        }
    }
}

if {[info exists ::env(LAYOUT_DEF)]} {
    write_def $::env(LAYOUT_DEF)
}
if {[info exists ::env(LAYOUT_NETLIST)]} {
    write_verilog $::env(LAYOUT_NETLIST)
}
