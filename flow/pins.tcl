# ============================================================================
# pins.tcl    Port placement by interface
# ============================================================================

# ----------------------------------------------------------------------------
# Notch faces
# ----------------------------------------------------------------------------

# place_pins keeps to the outer edges, so the ingest bus and the sample
# clocks are set by hand on the notch's inner faces, next to the inner corner.
# The bus goes on the south face above the gap in the FIFO block, the clocks
# on the west face.
set notch_pin_pitch 5.0
set notch_pin_depth 1.0

set ingest_ports [concat \
  [lsort -dictionary [lmap port [get_ports ing_data*] {get_full_name $port}]] \
  [list ing_valid ing_line ing_frame]]

set x [expr {$notch_x + 20.0}]
foreach port $ingest_ports {
  place_pin -pin_name $port -layer Metal2 \
    -location [list $x [expr {$notch_y - $notch_pin_depth / 2}]] \
    -pin_size [list 0.26 $notch_pin_depth]
  set x [expr {$x + $notch_pin_pitch}]
}

set y [expr {$notch_y + 15.0}]
foreach port {smp_clk_s smp_clk_w} {
  place_pin -pin_name $port -layer Metal3 \
    -location [list [expr {$notch_x - $notch_pin_depth / 2}] $y] \
    -pin_size [list $notch_pin_depth 0.26]
  set y [expr {$y + 15.0}]
}

# ----------------------------------------------------------------------------
# Outer edges
# ----------------------------------------------------------------------------

# DFI on the south edge between the egress and FIFO macros
set dfi_left  [expr {$egress_right + 2 * $halo}]
set dfi_right [expr {$fifo_left_x - 2 * $halo}]
set_io_pin_constraint -pin_names [get_ports dfi_*] -region bottom:$dfi_left-$dfi_right

# Egress stream on the west edge, across the two egress channels
set egress_low  [lindex $egress_channels 0 0]
set egress_high [lindex $egress_channels end 1]
set_io_pin_constraint -pin_names [get_ports egr_*] -region left:$egress_low-$egress_high

# AXI4-Lite above the register file, clocks, resets and scan beside it
set north_split 900.0
set_io_pin_constraint -pin_names [get_ports axi_*] -region top:100-$north_split
set_io_pin_constraint -pin_names [get_ports {sys_clk cfg_clk scan_clk rst_* scan_*}] \
  -region top:$north_split-[expr {$notch_x - 100.0}]

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks
