# ============================================================================
# block_timing.tcl    Worst slack of the routed block under one SDC
# ============================================================================

set design   pelister_ctm
set corner   $::env(CHECK_CORNER)
set sdc      $::env(CHECK_SDC)
set spef     $::env(CHECK_SPEF)
set label    $::env(CHECK_LABEL)
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count 1

# ----------------------------------------------------------------------------
# Libraries and layout
# ----------------------------------------------------------------------------

array set cell_corner  {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set macro_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

proc view_of {kind name} {
  global kit platform
  set own $platform/$kind/$name
  expr {[file exists $own] ? $own : "$kit/sg13g2_sram/$kind/$name"}
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_lef [view_of lef $macro.lef]
  read_liberty [view_of lib ${macro}_$macro_corner($corner).lib]
}
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
read_def $::env(CHECK_DEF)
read_spef $spef

# ----------------------------------------------------------------------------
# Constraints and slack
# ----------------------------------------------------------------------------

# The project's SDC sources the sign-off helper itself and needs the flag
# of a built tree. The hand-off SDC reads neither.
set clock_tree_built 1
puts "block timing: reading $sdc"
read_sdc $sdc
puts "block timing: read"

puts [format "block timing: %-28s setup %8.3f  hold %8.3f" $label \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
