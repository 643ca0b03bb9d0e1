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

# Metal1 rails under the cells and TopMetal1 straps up and down, which are
# the block's supply pins. The rails reach TopMetal1 through via stacks at
# each crossing. The core has no Metal5 straps: laid over a rail of its own
# net, a Metal5 strap gets a via stack along its whole length, and those
# stacks closed every vertical track at global route (55,514 overflowing
# edges). Metal5 straps stay over the SRAMs, where they meet the Metal4
# supply stripes.
set rail_width        0.44
set strap_top_width   4.0
set strap_top_pitch  75.44

# The rails in the gap between the two FIFO macro columns are fed by nothing
# else, so one TopMetal1 strap is centred in that gap and the rest follow
# at the pitch.
set block   [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set fifo_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $fifo_macro} {
    set box [$inst getBBox]
    lappend fifo_edges [list [$box xMin] [$box xMax]]
  }
}
set fifo_edges    [lsort -integer -index 0 $fifo_edges]
set gap_left      [lindex $fifo_edges 1 1]
set gap_right     [lindex $fifo_edges end 0]
set gap_centre    [expr {($gap_left + $gap_right) / 2.0 / $microns}]
set core_left     [expr {[[ord::get_db_core] xMin] / double($microns)}]
set strap_top_offset [expr {fmod($gap_centre - $strap_top_width / 2 - $core_left, $strap_top_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_top_width -pitch $strap_top_pitch -offset $strap_top_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The macros bring their supplies up on Metal4 stripes. Metal5 straps across
# them pick these up and meet the TopMetal1 straps of the core grid.
set macro_strap_pitch 25.2
set strap5_width      2.2

define_pdn_grid -name sram -macro -cells [list $fifo_macro $egress_macro] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $strap5_width -pitch $macro_strap_pitch -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db  $out_dir/2_power.odb
write_def $out_dir/2_power.def
