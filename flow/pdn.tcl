# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# The SRAMs' periphery and array supplies both come from VDD.
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps are the block's supply pins. Each VDD and VSS pair is
# centred on a multiple of the pitch from the box's vertical centre line, so
# the straps of both mirrored copies land in the same places. The offset
# counts from the core's edge to the first strap's centre line.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set centre_x [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set core_x [ord::dbu_to_microns [$core xMin]]
set strap_width 5.0
set strap_spacing 5.0
set strap_pitch 60.0
set pair_offset [expr {$centre_x - ($strap_width + $strap_spacing) / 2 - $core_x}]
set strap_offset [expr {$pair_offset - $strap_pitch * floor($pair_offset / $strap_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset -starts_with POWER

# Each rail reaches a strap through a stack of two via columns only, so that
# the stacks leave most Metal2 to Metal5 tracks under the straps free.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# SRAM GRID
# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 columns, which
# Metal5 straps cross and join to TopMetal1.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 10.0 -offset 2.0 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
