# ============================================================================
# counters.tcl    Release 1.1 counter logic on the 1.0 layout
# ============================================================================

set clock_tree_built 1
source flow/setup.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

source $::env(ECO_PATCH)

# ----------------------------------------------------------------------------
# Standing state
# ----------------------------------------------------------------------------

remove_fillers

array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
}
set cells_before [array size before]

set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
global_route -start_incremental

# ----------------------------------------------------------------------------
# New gates and nets
# ----------------------------------------------------------------------------

proc source_net {kind args} {
  global block
  switch $kind {
    new {
      set net [$block findNet [lindex $args 0]]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block [lindex $args 0]] }
      return $net
    }
    register {
      lassign $args inst_name pin
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { error "eco: register $inst_name is not in the layout" }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} { error "eco: $inst_name/$pin drives no net" }
      return $net
    }
    net {
      set net [$block findNet [lindex $args 0]]
      if {$net eq "NULL"} { error "eco: net [lindex $args 0] is not in the layout" }
      return $net
    }
    port {
      set term [$block findBTerm [lindex $args 0]]
      if {$term eq "NULL"} { error "eco: port [lindex $args 0] is not in the layout" }
      return [$term getNet]
    }
    default { error "eco: no rule for a $kind source" }
  }
}

set added {}
foreach cell $eco_cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no master $master_name" }
  lappend added [odb::dbInst_create $block $master $name]
}

set touched [dict create]
foreach pin $eco_pins {
  set inst [$block findInst [lindex $pin 0]]
  set net  [source_net {*}[lrange $pin 2 end]]
  [$inst findITerm [lindex $pin 1]] connect $net
  dict set touched [$net getName] 1
}

# ----------------------------------------------------------------------------
# Register inputs
# ----------------------------------------------------------------------------

set old_nets {}
foreach target $eco_targets {
  set inst [$block findInst [lindex $target 0]]
  if {$inst eq "NULL"} { error "eco: register [lindex $target 0] is not in the layout" }
  set term [$inst findITerm [lindex $target 1]]
  set old [$term getNet]
  if {$old ne "NULL"} {
    $term disconnect
    lappend old_nets $old
  }
  set net [source_net {*}[lrange $target 2 end]]
  $term connect $net
  dict set touched [$net getName] 1
}

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------

# A gate is dead once none of its outputs has a load. Registers, macros,
# clock cells and ties stay, and so does anything the patch just added.
proc removable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 0 }
  if {[regexp {^sg13g2_(s?df|dl|s?lgcp|tie)} [$master getName]]} { return 0 }
  if {[string match "eco_cell*" [$inst getName]]} { return 0 }
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal]} continue
    set net [$term getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { return 0 }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} { return 0 }
    }
  }
  return 1
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  return "NULL"
}

set removed {}
set destroyed [dict create]
set queue {}
foreach net $old_nets {
  set driver [driver_of $net]
  if {$driver ne "NULL"} { lappend queue $driver }
}
while {[llength $queue]} {
  set inst [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $destroyed $inst]} continue
  if {![removable $inst]} continue
  set inputs {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$term isInputSignal]} { lappend inputs $net }
  }
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      set net [$term getNet]
      $term disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
      }
    }
  }
  lappend removed [$inst getName]
  dict set destroyed $inst 1
  odb::dbInst_destroy $inst
  foreach net $inputs {
    dict set touched [$net getName] 1
    set driver [driver_of $net]
    if {$driver ne "NULL"} { lappend queue $driver }
  }
}

# Input nets left with no load at all go too.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads 0
  foreach term [$net getITerms] { if {[$term isInputSignal]} { incr loads } }
  if {$loads == 0 && [driver_of $net] eq "NULL"} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each new gate starts at the mean of the placed cells that it connects to,
# and is then legalised into the free sites nearest there. Every other cell
# is locked while that runs, so that none moves.
proc placed_neighbours {inst} {
  set points {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
      lappend points [$other_inst getLocation]
    }
  }
  return $points
}

set pending $added
for {set pass 0} {$pass < 8 && [llength $pending]} {incr pass} {
  set waiting {}
  foreach inst $pending {
    set points [placed_neighbours $inst]
    if {![llength $points]} {
      lappend waiting $inst
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
    $inst setPlacementStatus PLACED
  }
  set pending $waiting
}
if {[llength $pending]} { error "eco: [llength $pending] new gates have no placed neighbour" }

proc legalise_new {} {
  global block before
  set locked {}
  foreach inst [$block getInsts] {
    if {![info exists before([$inst getName])]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement
}

legalise_new

# ----------------------------------------------------------------------------
# Sizes and buffers of the new logic
# ----------------------------------------------------------------------------

# The patch comes with synthesis's sizes, which know no wires. Repair may
# size and buffer only what the patch added or rewired: every other cell and
# net of 1.0 is marked untouchable while it runs.
set held_cells {}
foreach inst [$block getInsts] {
  if {![info exists before([$inst getName])] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend held_cells $inst
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $touched [$net getName]]} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}

# New paths get a setup margin well above the extraction step, so that no
# path of the change comes near the worst of 1.0.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 1.0
repair_timing -hold -hold_margin 0.05

foreach inst $held_cells { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }
legalise_new

set moved 0
set lost 0
foreach name [array names before] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {[lsearch -exact $removed $name] < 0} { incr lost }
    continue
  }
  if {[lrange $before($name) 1 2] ne [list [$inst getOrigin] [$inst getOrient]]} { incr moved }
}
if {$moved || $lost} { error "eco: $moved cells of the 1.0 layout moved and $lost removed by repair" }

foreach inst [$block getInsts] {
  if {[info exists before([$inst getName])]} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
}
global_connect

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------

foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset touched $name
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $out_dir/6_eco_route_drc.rpt -verbose 1

# Rerouted nets can break an antenna rule again.
set antenna_count [check_antennas]
if {$antenna_count} {
  global_route -start_incremental
  repair_antennas sg13g2_antennanp -ratio_margin 30
  set locked {}
  foreach inst [$block getInsts] {
    if {[string match "ANTENNA*" [$inst getName]]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  global_route -end_incremental
  detailed_route -output_drc $out_dir/6_eco_route_drc.rpt -verbose 1
}

# ----------------------------------------------------------------------------
# Fill, checks and database
# ----------------------------------------------------------------------------

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

drt::check_drc -output_file $out_dir/6_final_drc.rpt
set antenna_count [check_antennas -report_file $out_dir/6_final_antenna.rpt]
report_wire_length -summary -detailed_route
report_design_area

set new_cells {}
foreach inst [$block getInsts] {
  if {![info exists before([$inst getName])] && ![string match "FILLER*" [$inst getName]]} { lappend new_cells [$inst getName] }
}
set report [open $out_dir/eco_changes.txt w]
puts $report "cells added    [llength $new_cells]"
puts $report "cells removed  [llength $removed]"
puts $report "nets rerouted  [dict size $touched]"
puts $report "cells moved    $moved"
foreach name [lsort $new_cells] { puts $report "added    $name [[[$block findInst $name] getMaster] getName]" }
foreach name [lsort $removed]   { puts $report "removed  $name [lindex $before($name) 0]" }
foreach name [lsort [dict keys $touched]] { puts $report "rerouted $name" }
close $report
# The removed gates as the sign-off configuration's frozen.except lists them
set names [lsort -dictionary $removed]
set listing [open $out_dir/frozen_except.txt w]
for {set first 0} {$first < [llength $names]} {incr first 8} {
  puts $listing "          [join [lmap name [lrange $names $first [expr {$first + 7}]] { format {"%s"} $name }] {, }],"
}
close $listing

puts "eco: [llength $new_cells] cells added, [llength $removed] removed, [dict size $touched] nets rerouted, $moved moved, $antenna_count antenna violations"

write_db  $out_dir/6_final.odb
write_def $out_dir/6_final.def
