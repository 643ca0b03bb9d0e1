# ============================================================================
# pins.tcl    Scripted port positions by interface
# ============================================================================

# The floorplan check sources this file with pin_plan_only set, and holds
# the layout to pin_plan.

# ----------------------------------------------------------------------------
# Outline and macros
# ----------------------------------------------------------------------------

set pin_block  [ord::get_db_block]
set pin_dbu    [$pin_block getDbUnitsPerMicron]
set pin_die    [$pin_block getDieArea]
set die_top    [expr {[$pin_die yMax] / double($pin_dbu)}]

# The notch's inner corner is the one vertex of the L off its bounding box.
# A caller whose reader gives no polygon sets corner_x and corner_y itself.
if {![info exists corner_x]} {
  foreach point [[$pin_block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x != [$pin_die xMin] && $x != [$pin_die xMax] && $y != [$pin_die yMin] && $y != [$pin_die yMax]} {
      set corner_x [expr {$x / double($pin_dbu)}]
      set corner_y [expr {$y / double($pin_dbu)}]
    }
  }
}

proc macro_boxes {master} {
  global pin_block pin_dbu
  set boxes {}
  foreach inst [$pin_block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set box [$inst getBBox]
    lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      expr {$value / double($pin_dbu)}
    }]
  }
  lsort -real -index 1 $boxes
}

set egress_boxes [macro_boxes $egress_macro]
set fifo_boxes   [macro_boxes $fifo_macro]

# ----------------------------------------------------------------------------
# Port lists
# ----------------------------------------------------------------------------

proc bus {pattern} {
  global pin_block
  set names {}
  foreach bterm [$pin_block getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  lsort -dictionary $names
}

# DFI from west to east: read data toward the read path and egress buffer,
# then the commands, then write data toward the FIFO.
set dfi_ports [concat \
  [bus {dfi_rddata[[]*}] dfi_rddata_valid dfi_rddata_en \
  dfi_init_start dfi_init_complete dfi_cke dfi_cs_n dfi_ras_n dfi_cas_n dfi_we_n \
  [bus {dfi_bank[[]*}] [bus {dfi_address[[]*}] \
  dfi_wrdata_en [bus {dfi_wrdata[[]*}]]

# Egress stream from south to north
set egress_ports [concat [bus {egr_data[[]*}] egr_first egr_last egr_valid egr_ready]

# Ingest from the inner corner eastward, sample clocks from it northward
set ingest_ports [concat [bus {ing_data[[]*}] ing_valid ing_line ing_frame]
set sample_clock_ports {smp_clk_s smp_clk_w}

# AXI4-Lite by channel from west to east, then clocks, resets and scan
set axi_ports [concat \
  axi_awvalid axi_awready [bus {axi_awaddr[[]*}] \
  axi_wvalid axi_wready [bus {axi_wdata[[]*}] [bus {axi_wstrb[[]*}] \
  axi_bvalid axi_bready [bus {axi_bresp[[]*}] \
  axi_arvalid axi_arready [bus {axi_araddr[[]*}] \
  axi_rvalid axi_rready [bus {axi_rdata[[]*}] [bus {axi_rresp[[]*}]]
set control_ports [concat \
  sys_clk cfg_clk scan_clk rst_sys_n rst_cfg_n rst_ing_n \
  scan_mode scan_en [bus {scan_in[[]*}] [bus {scan_out[[]*}]]

# ----------------------------------------------------------------------------
# Positions
# ----------------------------------------------------------------------------

# Pins stand on the routing tracks of their layer: Metal2 across the south,
# north and notch south edges, Metal3 along the west edge and the notch west
# face. Outer pins take the pin placer's former size.
set metal2_pitch    0.48
set metal3_pitch    0.42
set edge_pin_long   0.72
set edge_pin_wide   0.20
set notch_pin_long  1.00
set notch_pin_wide  0.26

# The router's check takes the notch for an obstruction and flags every pin
# that touches one of its faces as a short, so notch pins stand 0.3 um inside
# the die, more than the Metal2 and Metal3 spacing.
set notch_inset 0.3

proc on_track {value pitch} {
  expr {round($value / $pitch) * $pitch}
}

# One entry a port: name, side, layer, centre x and y, width and height.
set pin_plan {}

proc plan_row {ports side layer start step} {
  global pin_plan metal2_pitch metal3_pitch
  set pitch [expr {$layer eq "Metal2" ? $metal2_pitch : $metal3_pitch}]
  set position [on_track $start $pitch]
  set step [on_track $step $pitch]
  foreach port $ports {
    lappend pin_plan [list $port $side $layer $position]
    set position [expr {$position + $step}]
  }
}

# DFI: spread evenly between the egress and FIFO macros, clear of their
# halos, and centred on the gap.
set macro_clearance 20.0
set dfi_left  [expr {[lindex $egress_boxes 0 2] + $macro_clearance}]
set dfi_right [expr {[lindex [lsort -real -index 0 $fifo_boxes] 0 0] - $macro_clearance}]
set dfi_step  [expr {floor(($dfi_right - $dfi_left) / [llength $dfi_ports] / $metal2_pitch) * $metal2_pitch}]
set dfi_start [expr {($dfi_left + $dfi_right - ([llength $dfi_ports] - 1) * $dfi_step) / 2}]
plan_row $dfi_ports south Metal2 $dfi_start $dfi_step

# Egress: centred on the upper egress channel, where the stream registers sit.
set channel_low  [lindex $egress_boxes end-1 3]
set channel_high [lindex $egress_boxes end 1]
set egress_step  2.52
set egress_start [expr {($channel_low + $channel_high - ([llength $egress_ports] - 1) * $egress_step) / 2}]
plan_row $egress_ports west Metal3 $egress_start $egress_step

# Ingest and sample clocks: next to the inner corner, where the port
# registers and the glitch-free mux are placed.
plan_row $ingest_ports notch_south Metal2 [expr {$corner_x + 20.0}] 4.8
plan_row $sample_clock_ports notch_west Metal3 [expr {$corner_y + 15.0}] 15.12

# North: AXI4-Lite ends at the split, the rest starts 100 um east of it.
set north_split 900.0
set axi_step    4.8
plan_row $axi_ports north Metal2 [expr {$north_split - [llength $axi_ports] * $axi_step}] $axi_step
plan_row $control_ports north Metal2 [expr {$north_split + 100.0}] 4.8

# Centre and size of each pin from its side and position
set pin_plan [lmap entry $pin_plan {
  lassign $entry port side layer position
  switch $side {
    south       { list $port $side $layer $position [expr {$edge_pin_long / 2}] $edge_pin_wide $edge_pin_long }
    north       { list $port $side $layer $position [expr {$die_top - $edge_pin_long / 2}] $edge_pin_wide $edge_pin_long }
    west        { list $port $side $layer [expr {$edge_pin_long / 2}] $position $edge_pin_long $edge_pin_wide }
    notch_south { list $port $side $layer $position [expr {$corner_y - $notch_inset - $notch_pin_long / 2}] $notch_pin_wide $notch_pin_long }
    notch_west  { list $port $side $layer [expr {$corner_x - $notch_inset - $notch_pin_long / 2}] $position $notch_pin_long $notch_pin_wide }
  }
}]

if {[info exists pin_plan_only]} { return }

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

foreach entry $pin_plan {
  lassign $entry port side layer x y width height
  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $width $height]
}

set unplaced {}
foreach bterm [$pin_block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni [lmap entry $pin_plan { lindex $entry 0 }]} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "pins: ports missing from the lists: $unplaced" }
puts "pins: [llength $pin_plan] ports placed from the lists"
