# Deliberate fault: one clock gate's test enable moves from scan_en to a tie-low cell.
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set gate ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        set gate $inst
        break
    }
}
if {$gate eq ""} {
    error "no clock gate in $::env(LAYOUT_DB)"
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] fault_tie]
set net [odb::dbNet_create $block fault_test_enable]
[$tie findITerm L_LO] connect $net
[$gate findITerm SCE] disconnect
[$gate findITerm SCE] connect $net
puts "Fault: [$gate getName] takes its test enable from fault_tie"
write_db $::env(FAULT_DB)
