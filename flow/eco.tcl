# ============================================================================
# eco.tcl    Scripted change on the routed database
# ============================================================================

set clock_tree_built 1
source flow/setup.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Standing state
# ----------------------------------------------------------------------------

# Every instance's master and place is noted, so that the nets of new,
# resized or moved cells can be found after the edits.
array set before {}
array set nets_before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
  set nets_before([$inst getName]) {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend nets_before([$inst getName]) [$net getName] }
  }
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

global_route -start_incremental
estimate_parasitics -global_routing

source $::env(ECO_EDITS)

# Only new and resized cells may move: the others are locked around the
# legalisation and set free again after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} continue
  if {[lindex $before($name) 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
  if {[info exists before($name)] && $before($name) eq $now} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}

# Nets that lost a cell keep wire to a pin that is gone.
foreach name [array names before] {
  if {[$block findInst $name] ne "NULL"} continue
  foreach net_name $nets_before($name) {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} { dict set touched $net_name $net }
  }
}

foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets rerouted"

global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $out_dir/5_3_eco_drc.rpt -verbose 1
check_antennas -report_file $out_dir/5_3_eco_antenna.rpt

write_db  $out_dir/5_3_eco.odb
write_def $out_dir/5_3_eco.def
