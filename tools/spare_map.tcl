# ============================================================================
# spare_map.tcl    Map a changed cone onto spare cell types
# ============================================================================
# gatesyn tools/spare_map.tcl CONE_V OUT_V TYPES...

set cone   [lindex $argv 0]
set out    [lindex $argv 1]
set types  [lrange $argv 2 end]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Only the spare types that the caller names may be used. Mapping needs a
# buffer, so buf_4 stays free, although it is rarely chosen for area.
set_dont_use sg13g2_*
unset_dont_use [concat $types sg13g2_buf_4]

read_rtl -top metal_cone $cone
set_port_buffer -none

# Every spare costs the same, so the fewest cells count, and area stands in.
synthesize -goal area -effort high

write_netlist $out
report_cell_usage -flat
