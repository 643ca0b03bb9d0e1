# ============================================================================
# eco_repair.tcl    Slew and load repair on extracted routed wires
# ============================================================================

set clock_tree_built 1
source flow/setup.tcl

set block [ord::get_db_block]

set rules_file  $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set slow_spef   $out_dir/5_4_repair_slow.spef
set slew_margin 10
set cap_margin  10

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The routing estimate missed long nets behind weak drivers by up to a
# quarter of their slew. The slow corner takes 12% more capacitance through
# the SPEF's unit, as the hand-off views do.
proc extract_slow {} {
  global rules_file slow_spef
  extract_parasitics -ext_model_file $rules_file
  write_spef $slow_spef.nominal

  set source [open $slow_spef.nominal r]
  set target [open $slow_spef w]
  while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT 1 PF} $line]} { set line "*C_UNIT 1.12 PF" }
    puts $target $line
  }
  close $source
  close $target
  read_spef $slow_spef
  if {[info exists ::env(FLOW_ECO_HOLD)] && $::env(FLOW_ECO_HOLD) ne ""} {
    set source [open $slow_spef.nominal r]
    set target [open $slow_spef.fast w]
    while {[gets $source line] >= 0} {
      if {[regexp {^\*C_UNIT 1 PF} $line]} { set line "*C_UNIT 0.88 PF" }
      puts $target $line
    }
    close $source
    close $target
  }
  file delete $slow_spef.nominal
}

proc slew_violations {} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  regexp -all {\(VIOLATED\)} $text
}

set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
set_thread_count $::env(ROUTE_THREADS)

extract_slow
puts "repair eco: [slew_violations] slew violations before"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

array set placed_before {}
foreach inst [$block getInsts] { set placed_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getOrigin]] }

global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# A level may also repair setup on the extracted wires (FLOW_ECO_SETUP, the
# margin in ns), where the routing estimate read its worst paths better
# than extraction does.
if {[info exists ::env(FLOW_ECO_SETUP)] && $::env(FLOW_ECO_SETUP) ne ""} {
  repair_timing -setup -setup_margin $::env(FLOW_ECO_SETUP)
  report_worst_slack -max
}

# A level may repair hold too (FLOW_ECO_HOLD, the margin in ns), with every
# mode at the slow and fast corners and each corner's own extracted wires,
# as sign-off times them.
if {[info exists ::env(FLOW_ECO_HOLD)] && $::env(FLOW_ECO_HOLD) ne ""} {
  foreach mode $modes {
    read_spef -corner ${mode}_slow $slow_spef
    read_spef -corner ${mode}_fast $slow_spef.fast
  }
  repair_timing -hold -hold_margin $::env(FLOW_ECO_HOLD)
  foreach scene [get_scenes] {
    set paths [find_timing_paths -path_delay min -scenes [get_name $scene] -sort_by_slack -group_path_count 200 -endpoint_path_count 1]
    puts [format "repair eco: %s hold %.3f ns" [get_name $scene] [expr {[[lindex $paths 0] slack] * 1e9}]]
  }
}

# Only new and resized cells may move.
if {[info exists ::env(FLOW_DECAP)] && $::env(FLOW_DECAP) ne ""} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists placed_before($name)] || [lindex $placed_before($name) 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  source flow/decap.tcl
  clear_decap_around $changed 10.0
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists placed_before($name)]} continue
  if {[lindex $placed_before($name) 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
global_connect

# Touched nets
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getOrigin]]
  if {[info exists placed_before($name)] && $placed_before($name) eq $now} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "repair eco: [dict size $touched] nets rerouted"
global_route -end_incremental

detailed_route -output_drc $out_dir/5_4_repair_route_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

extract_slow
set left [slew_violations]
drt::check_drc -output_file $out_dir/5_4_repair_drc.rpt
set antenna_count [check_antennas -report_file $out_dir/5_4_repair_antenna.rpt]
set drc_count [expr {[file size $out_dir/5_4_repair_drc.rpt] > 0}]
file delete $slow_spef
puts "repair eco: $left slew violations after, $antenna_count antenna violations, [expr {$drc_count ? "router violations left" : "0 router violations"}]"
if {$left || $antenna_count || $drc_count} { error "repair eco: violations left" }

write_db  $out_dir/5_4_repair.odb
write_def $out_dir/5_4_repair.def
