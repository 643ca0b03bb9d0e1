# ============================================================================
# netlist.tcl    Netlist of the placed design
# ============================================================================

source flow/setup.tcl

write_verilog $out_dir/3_2_detail_place.v
