# ============================================================================
# common.sdc    Port environment and derates for every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

# Each input, clocks included, is driven by the neighbour's port buffer,
# taken as sg13g2_buf_4: a kit buffer well within the drive of 8 that the
# chip allows at a block port.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Each output load is the wire to the receiver and its input. The PHY
# adjoins the south edge (about 100 um, 20 fF with the pin); the egress
# compressor, the AXI fabric and the tester are distant, and the chip repeats
# those nets, so they see up to about 270 um to the first repeater (50 fF).
set_load 0.020 [get_ports dfi_*]
set_load 0.050 [get_ports {egr_* axi_* scan_out*}]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source /opt/signoff/sdc.tcl
