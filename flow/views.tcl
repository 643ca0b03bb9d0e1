# ============================================================================
# views.tcl    Parasitics, routed timing and hand-off views
# ============================================================================

set design      pelister_ctm
set views_dir   $::env(VIEW_DIR)
set kind        $::env(VIEW_KIND)
set corner      $::env(VIEW_CORNER)
set mode        [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func_s"}]
set kit         $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform    $::env(FLOW_HOME)/platforms/ihp-sg13g2

set fifo_macro    RM_IHPSG13_2P_1024x32_c2_bm_bist
set egress_macro  RM_IHPSG13_1P_512x64_c2_bm_bist

set_thread_count $::env(FLOW_THREADS)
file mkdir $views_dir

# Views are committed and compared byte for byte, so the writer's stamp
# line is taken out of each.
proc drop_stamp {path} {
  set source [open $path r]
  set lines [split [read $source] "\n"]
  close $source
  set target [open $path w]
  fconfigure $target -translation lf
  puts -nonewline $target [join [lsearch -all -inline -not $lines "*generated-by:*"] "\n"]
  close $target
}

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------

# One corner a session: with two loaded, a timing model takes the slow
# corner's clock-to-output into the fast view.
array set cell_corner  {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set macro_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

proc view_of {kind name} {
  global kit platform
  set own $platform/$kind/$name
  expr {[file exists $own] ? $own : "$kit/sg13g2_sram/$kind/$name"}
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro [list $fifo_macro $egress_macro] {
  read_lef [view_of lef $macro.lef]
}

read_liberty $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach macro [list $fifo_macro $egress_macro] {
  read_liberty [view_of lib ${macro}_$macro_corner($corner).lib]
}

read_db $::env(FLOW_START)

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------

# The abstract's SIZE is the bounding rectangle. Its obstructions are
# redrawn as the L on Metal1 to TopMetal1 with an OVERLAP polygon, because
# the tool blocks the whole rectangle, the notch and TopMetal2 included,
# where the digitizer receive block and the chip's wiring go.
if {$kind eq "abstract"} {
  set block [ord::get_db_block]
  set to_um [expr {1.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set outline {}
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    lappend outline [format "%.3f %.3f" [expr {$x * $to_um}] [expr {$y * $to_um}]]
  }
  set polygon "POLYGON [join $outline " "] ;"

  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef.plain
  set source [open $views_dir/$design.lef.plain r]
  set text [read $source]
  close $source
  file delete $views_dir/$design.lef.plain

  set obstructions "  OBS\n    LAYER OVERLAP ;\n      $polygon\n"
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    append obstructions "    LAYER $layer ;\n      $polygon\n"
  }
  append obstructions "  END\n"
  set count [regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstructions" text]
  if {$count != 1} { error "views: the abstract has no OBS section" }
  set target [open $views_dir/$design.lef w]
  puts -nonewline $target $text
  close $target
  drop_stamp $views_dir/$design.lef

  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views_dir/$design.v
  exit
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit's extraction rules give nominal wires, with the technology LEF's
# cut resistances (set in setup.tcl). The slow corner takes 12% more
# capacitance and the fast one 12% less, by the unit of the SPEF.
array set capacitance_unit {slow 1.12 typ 1 fast 0.88}
set spef $views_dir/${design}_$corner.spef

if {$kind eq "spef"} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $spef.nominal

  set source [open $spef.nominal r]
  set target [open $spef w]
  set scaled 0
  while {[gets $source line] >= 0} {
    if {!$scaled && [regexp {^\*C_UNIT 1 PF} $line]} {
      set line "*C_UNIT $capacitance_unit($corner) PF"
      set scaled 1
    }
    puts $target $line
  }
  close $source
  close $target
  file delete $spef.nominal
  if {!$scaled} { error "views: no capacitance unit in $spef" }
  exit
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A timing model is written from a copy of the constraints without the port
# drivers, because the driving cell would be counted into every arc. Each
# mode and corner has its own copy, so that parallel sessions never share
# one.
set clock_tree_built 1
set sdc_dir [expr {[info exists ::env(VIEW_SDC_DIR)] ? $::env(VIEW_SDC_DIR) : "constraints"}]
if {$kind eq "model"} {
  set sdc_source $sdc_dir
  set sdc_dir $views_dir/sdc_${mode}_$corner
  file mkdir $sdc_dir
  foreach file [glob $sdc_source/*.sdc] {
    set source [open $file r]
    set target [open $sdc_dir/[file tail $file] w]
    while {[gets $source line] >= 0} {
      if {[string match "set_driving_cell *" [string trim $line]]} continue
      puts $target $line
    }
    close $source
    close $target
  }
}
# The parasitics come first, because the port budgets take their reference
# pin from the mean clock arrival, which needs the extracted wires.
read_spef $spef
read_sdc $sdc_dir/$mode.sdc

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

if {$kind eq "timing"} {
  set report $views_dir/timing_${mode}_$corner.rpt
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $report
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $report

  set summary [open $views_dir/slack_${mode}_$corner.txt w]
  puts $summary "mode $mode corner $corner"
  puts $summary "setup_wns [sta::format_time [sta::worst_slack_cmd max] 3]"
  puts $summary "setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
  puts $summary "hold_wns  [sta::format_time [sta::worst_slack_cmd min] 3]"
  puts $summary "hold_tns  [sta::format_time [sta::total_negative_slack_cmd min] 3]"
  close $summary
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

if {$kind eq "model"} {
  set model $views_dir/${design}_${mode}_$corner.lib
  write_timing_model -library_name ${design}_${mode}_$corner $model
  drop_stamp $model
}
