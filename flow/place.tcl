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
# Ingest clock mux
# ----------------------------------------------------------------------------

# The sample clocks enter at the notch's inner corner. Their root muxes, the
# glitch-free mux's gates and OR and the ing_clk root mux are fixed in one
# row just inside that corner, with the clock port buffers ahead of them.
set block  [ord::get_db_block]
set to_dbu [$block getDbUnitsPerMicron]

proc loads_behind_buffers {net} {
  set found {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      lappend found $inst {*}[loads_behind_buffers [[$inst findITerm X] getNet]]
    } else {
      lappend found $inst
    }
  }
  return $found
}

proc first_load {inst pattern} {
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal]} continue
    foreach load [[$term getNet] getITerms] {
      if {[string match $pattern [[[$load getInst] getMaster] getName]] && ![$load isOutputSignal]} { return [$load getInst] }
    }
  }
  error "place: no $pattern behind [$inst getName]"
}

set die [$block getDieArea]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
    set corner_x $x
    set corner_y $y
  }
}

set ingest_clock_cells {}
foreach port {smp_clk_s smp_clk_w} {
  set cells [loads_behind_buffers [[$block findBTerm $port] getNet]]
  set root [lindex $cells end]
  set gate [first_load $root sg13g2_slgcp_*]
  lappend ingest_clock_cells {*}$cells $gate
}
set ingest_or   [first_load $gate sg13g2_or2_*]
set ingest_root [first_load $ingest_or sg13g2_mux2_*]
lappend ingest_clock_cells $ingest_or $ingest_root

set corner_gap [expr {round(20.0 * $to_dbu)}]
set row_below {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $corner_y - $corner_gap || [$box xMax] < $corner_x - $corner_gap} continue
  if {$row_below eq "" || [$box yMin] > [[$row_below getBBox] yMin]} { set row_below $row }
}
set site_width [[$row_below getSite] getWidth]
set row_x      [[$row_below getBBox] xMin]
set x [expr {$corner_x - $corner_gap}]
foreach inst $ingest_clock_cells {
  set x [expr {$x - [[$inst getMaster] getWidth]}]
  set x [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]
  $inst setOrient [$row_below getOrient]
  $inst setLocation $x [[$row_below getBBox] yMin]
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells [$inst getName]]
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Timing-driven, with the ports timed against the tree still to come. The
# cells fill a quarter of the free rows, so a target density of 0.6 keeps
# each unit together without crowding the channels.
set placement_density 0.6
global_placement -timing_driven -virtual_cts -density $placement_density

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# A level with spare cells (FLOW_SPARES, their mix) sets its clusters where
# this placement put the logic, fixed ahead of the stitch.
if {[info exists ::env(FLOW_SPARES)] && $::env(FLOW_SPARES) ne ""} {
  source flow/spares.tcl
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source flow/scan_stitch.tcl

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
