# START REGISTERS
# The names of the registers, clock gates and macros of the routed database,
# which the patched netlist's registers are matched against.
read_db $::env(ECO_START_DB)
set out [open $::env(ECO_START_REGISTERS) w]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential]} {
        puts $out [$inst getName]
    }
}
close $out
