# ============================================================================
# place.tcl    Port buffers, global and detailed placement
# ============================================================================

source flow/setup.tcl

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_ports -buffer_cell sg13g2_buf_4

# buffer_ports passes over ports under case analysis.
foreach port {scan_mode scan_en} {
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $port] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Timing-driven, with the ports timed against the tree still to come. The
# cells fill a quarter of the free rows, so a target density of 0.6 keeps
# each unit together without crowding the channels.
set placement_density 0.6
global_placement -timing_driven -virtual_cts -density $placement_density

write_db  $out_dir/3_1_global_place.odb
write_def $out_dir/3_1_global_place.def

# ----------------------------------------------------------------------------
# Electrical repair and detailed placement
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
check_placement

write_db  $out_dir/3_2_detail_place.odb
write_def $out_dir/3_2_detail_place.def
