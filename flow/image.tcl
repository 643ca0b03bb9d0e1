# ============================================================================
# image.tcl    Layout picture of a stage
# ============================================================================
# openroad -exit flow/image.tcl, with IMAGE_DEF and IMAGE_PNG set and
# QT_QPA_PLATFORM=offscreen

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  set view $platform/lef/$macro.lef
  if {![file exists $view]} { set view $kit/sg13g2_sram/lef/$macro.lef }
  read_lef $view
}
read_def $::env(IMAGE_DEF)

# The supply grid would hide the cells, so it is drawn only on request.
set grid [expr {[info exists ::env(IMAGE_GRID)] && $::env(IMAGE_GRID)}]

save_image -resolution 2.0 \
  -display_option [list Nets/Power  $grid] \
  -display_option [list Nets/Ground $grid] \
  $::env(IMAGE_PNG)
