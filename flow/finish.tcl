# ============================================================================
# finish.tcl    Fill cells, final database and DEF
# ============================================================================

set clock_tree_built 1
source flow/setup.tcl

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fill cells only. The kit's decap cells break rule M1.b beside the
# routed Metal1, so no decap is placed after routing.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# ----------------------------------------------------------------------------
# Checks of the routed design
# ----------------------------------------------------------------------------

drt::check_drc -output_file $out_dir/6_final_drc.rpt
check_antennas -report_file $out_dir/6_final_antenna.rpt
report_wire_length -summary -detailed_route
report_design_area

# The database and DEF are written ahead of any extraction, which drops the
# router's patches.
write_db  $out_dir/6_final.odb
write_def $out_dir/6_final.def
