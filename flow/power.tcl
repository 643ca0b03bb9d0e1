# ============================================================================
# power.tcl    Supply grid of pelister_ctm
# ============================================================================

source flow/setup.tcl

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

# The SRAMs' periphery and array supplies both go to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Metal1 rails under the cells, Metal5 straps along the rows and TopMetal1
# straps up and down, which are the block's supply pins. Each Metal5 strap
# lies over a rail of its own net, because one over the other net's rail
# would cut that rail's via stacks. The strap pitch is therefore an odd
# number of row pairs, and the first strap is centred on the second VSS rail.
set row_pair          7.56
set rail_width        0.44
set strap5_width      2.2
set strap5_pitch     [expr {7 * $row_pair}]
set strap5_offset    [expr {$row_pair - $strap5_width / 2}]
set strap_top_width   4.0
set strap_top_pitch  75.44
set strap_top_offset 20.0

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5    -width $strap5_width -pitch $strap5_pitch -offset $strap5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_top_width -pitch $strap_top_pitch -offset $strap_top_offset
add_pdn_connect -grid core -layers {Metal1 Metal5}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The macros bring their supplies up on Metal4 stripes. Metal5 straps across
# them pick these up and meet the TopMetal1 straps of the core grid.
set macro_strap_pitch 25.2

define_pdn_grid -name sram -macro -cells [list $fifo_macro $egress_macro] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $strap5_width -pitch $macro_strap_pitch -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db  $out_dir/2_power.odb
write_def $out_dir/2_power.def
