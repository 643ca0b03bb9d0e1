# ============================================================================
# floorplan.tcl    L-shaped outline, tracks, macros and pins
# ============================================================================

source flow/setup.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Bounding rectangle 1.5 wide by 1 high; the digitizer receive block takes
# the north-east corner. The size holds 0.81 mm2 of cells after the trees,
# scan and repair beside the SRAMs at 52% of the L-shaped core.
set die_width     2910.0
set die_height    1940.0
set notch_width   1020.0
set notch_height   775.0

# The margins are whole sites and rows, so that rows start on the grid.
set margin_x      10.08
set margin_y      11.34

set notch_x  [expr {$die_width - $notch_width}]
set notch_y  [expr {$die_height - $notch_height}]

set die_outline [list \
  0.0        0.0 \
  $die_width 0.0 \
  $die_width $notch_y \
  $notch_x   $notch_y \
  $notch_x   $die_height \
  0.0        $die_height]

set core_outline [list \
  $margin_x                           $margin_y \
  [expr {$die_width - $margin_x}]     $margin_y \
  [expr {$die_width - $margin_x}]     [expr {$notch_y - $margin_y}] \
  [expr {$notch_x - $margin_x}]       [expr {$notch_y - $margin_y}] \
  [expr {$notch_x - $margin_x}]       [expr {$die_height - $margin_y}] \
  $margin_x                           [expr {$die_height - $margin_y}]]

initialize_floorplan -die_area $die_outline -core_area $core_outline -site CoreSite

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

# One grid for Metal1 to Metal5, on the cells' pitch of 0.48 by 0.42. The
# kit's own tracks miss the cells' pin grid and slow the router.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.14 -x_pitch 2.28 -y_offset 1.14 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5

# ----------------------------------------------------------------------------
# Notch keep-out
# ----------------------------------------------------------------------------

# The die is an L, so the notch has no rows. Obstructions on every layer keep
# the router and the grid out of it as well. They stand 1 um off the inner
# faces, so that the ingest pins there keep their spacing to them.
set notch_clearance 1.0

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set to_dbu [$tech getDbUnitsPerMicron]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [expr {round(($notch_x + $notch_clearance) * $to_dbu)}] \
    [expr {round(($notch_y + $notch_clearance) * $to_dbu)}] \
    [expr {round($die_width * $to_dbu)}] [expr {round($die_height * $to_dbu)}]
}

source flow/macros.tcl
source flow/pins.tcl
source flow/scan_replace.tcl

write_db  $out_dir/1_floorplan.odb
write_def $out_dir/1_floorplan.def
