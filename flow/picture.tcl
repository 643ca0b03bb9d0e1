# ============================================================================
# picture.tcl    Small picture of the routed layout
# ============================================================================

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  set view $platform/lef/$macro.lef
  if {![file exists $view]} { set view $kit/sg13g2_sram/lef/$macro.lef }
  read_lef $view
}
read_def $::env(PICTURE_DEF)

# About 640 pixels across, with the supply grid, the fill cells and the
# labels left out, so that the signal wiring shows over the macros.
set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]

# With PICTURE_DIE=1 the picture spans the die exactly, 4 um a pixel, so
# that marks can be drawn over it from die coordinates.
set frame [list -resolution [expr {$width / 640.0}]]
if {[info exists ::env(PICTURE_DIE)] && $::env(PICTURE_DIE)} {
  set die [$block getDieArea]
  set frame [list -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    expr {$value / double([$block getDbUnitsPerMicron])}
  }] -width [expr {round($width / 4.0)}]]
}

save_image {*}$frame \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Fill\ cell false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE_PNG)
