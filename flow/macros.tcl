# ============================================================================
# macros.tcl    Placement of the FIFO and egress SRAMs
# ============================================================================

# Every signal pin of both macros lies on the south edge in R0, so R0 faces
# the pins down and MX faces them up. A pin channel holds the capture flops,
# the hold cells on the SRAM inputs and the ties, about 120 um with halos.
set halo              10.0
set fifo_channel     120.0
set fifo_gap          60.0
set egress_channel   120.0
set egress_pair_gap   20.0

set row_height [expr {[[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight] / double($to_dbu)}]
set site_width [expr {[[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth] / double($to_dbu)}]

# Macros sit on the row and site grid, so that the rows beside them stay whole.
proc on_grid {x y} {
  global margin_x margin_y site_width row_height
  list [expr {$margin_x + floor(($x - $margin_x) / $site_width + 1e-6) * $site_width}] \
       [expr {$margin_y + ceil(($y - $margin_y) / $row_height - 1e-6) * $row_height}]
}

proc place_ram {name x y orientation} {
  lassign [on_grid $x $y] x y
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set to_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$box xMax] / double($to_dbu)}] [expr {[$box yMax] / double($to_dbu)}]]
}

proc macro_size {master} {
  set cell [[ord::get_db] findMaster $master]
  set to_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {[$cell getWidth] / double($to_dbu)}] [expr {[$cell getHeight] / double($to_dbu)}]
}

set core_right [expr {$die_width - $margin_x}]

# ----------------------------------------------------------------------------
# Ingest FIFO
# ----------------------------------------------------------------------------

# A 2 x 2 block under the notch. The lower row faces up and the upper row
# down, into one channel for the read and write logic. The gap between the
# columns brings the ingest bus and ing_clk down from the notch.
set fifo_rams [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == $fifo_macro"] {get_full_name $cell}]]
lassign [macro_size $fifo_macro] fifo_width fifo_height

set fifo_right_x  [expr {$core_right - $halo - $fifo_width}]
set fifo_left_x   [expr {$fifo_right_x - $fifo_gap - $fifo_width}]
set fifo_lower_y  $margin_y
set fifo_upper_y  [expr {$fifo_lower_y + $fifo_height + $fifo_channel}]

place_ram [lindex $fifo_rams 0] $fifo_left_x  $fifo_lower_y MX
place_ram [lindex $fifo_rams 1] $fifo_right_x $fifo_lower_y MX
place_ram [lindex $fifo_rams 2] $fifo_left_x  $fifo_upper_y R0
place_ram [lindex $fifo_rams 3] $fifo_right_x $fifo_upper_y R0

# ----------------------------------------------------------------------------
# Egress buffer
# ----------------------------------------------------------------------------

# Two facing pairs on the west edge, one pair for each tile. Each channel
# opens west to the egress pins and east to the read path.
set egress_rams [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == $egress_macro"] {get_full_name $cell}]]
lassign [macro_size $egress_macro] egress_width egress_height

set egress_channels {}
set y $margin_y
foreach {lower upper} $egress_rams {
  lassign [place_ram $lower $margin_x $y MX] egress_right channel_bottom
  set y [expr {$channel_bottom + $egress_channel}]
  lassign [place_ram $upper $margin_x $y R0] egress_right top
  lappend egress_channels [list $channel_bottom [expr {[lindex [on_grid 0 $y] 1]}]]
  set y [expr {$top + $egress_pair_gap}]
}

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------

# No rows within the halo, so that rails stay off the macros' obstructions
# and cells off their pins' access.
cut_rows -halo_width_x $halo -halo_width_y $halo
