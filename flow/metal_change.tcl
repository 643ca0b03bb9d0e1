# ============================================================================
# metal_change.tcl    Metal-only change on the spare cells
# ============================================================================

set clock_tree_built 1
source flow/setup.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

source $::env(METAL_PATCH)
if {![info exists metal_moves]} { set metal_moves {} }

set rules_file     $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set hold_margin    [expr {[info exists ::env(METAL_HOLD_MARGIN)] ? $::env(METAL_HOLD_MARGIN) : 0.02}]
set setup_margin   [expr {[info exists ::env(METAL_SETUP_MARGIN)] ? $::env(METAL_SETUP_MARGIN) : 0.1}]
set tie_loads      7

# A spare of another type that does the same job with some inputs held
# costs this much distance over the nearest spare of the gate's own type.
set substitute_cost [expr {[info exists ::env(METAL_SUBSTITUTE_UM)] ? $::env(METAL_SUBSTITUTE_UM) : 150}]

# ----------------------------------------------------------------------------
# Standing state
# ----------------------------------------------------------------------------

# No cell may be added, removed, moved, turned or resized: the base layers
# must stay as they are.
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient] [$inst getPlacementStatus]]
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc ns {value} {
  expr {[string is double -strict $value] ? [format %.3f $value] : "n/a"}
}

proc um {value} {
  global dbu
  format %.1f [expr {double($value) / $dbu}]
}

proc driver_term {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return "NULL"
}

proc loads_of {net} {
  set count [llength [$net getBTerms]]
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} { incr count }
  }
  return $count
}

proc signal_terms {inst} {
  set terms {}
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ni {POWER GROUND}} { lappend terms $term }
  }
  return $terms
}

proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return "NULL"
}

# ----------------------------------------------------------------------------
# Parasitics and slack
# ----------------------------------------------------------------------------

# The kit's extraction rules give nominal wires. The slow corner takes 12%
# more capacitance and the fast one 12% less, as the hand-off views do.
proc extract_corners {tag} {
  global rules_file out_dir modes
  extract_parasitics -ext_model_file $rules_file
  set nominal $out_dir/metal_$tag.spef
  write_spef $nominal
  foreach {corner unit} {slow 1.12 fast 0.88} {
    set source [open $nominal r]
    set target [open $nominal.$corner w]
    while {[gets $source line] >= 0} {
      if {[regexp {^\*C_UNIT 1 PF} $line]} { set line "*C_UNIT $unit PF" }
      puts $target $line
    }
    close $source
    close $target
  }
  foreach mode $modes {
    read_spef -corner ${mode}_slow $nominal.slow
    read_spef -corner ${mode}_fast $nominal.fast
  }
  file delete $nominal $nominal.slow $nominal.fast
}

proc worst_slacks {} {
  set figures {}
  foreach scene [get_scenes] {
    set name [get_name $scene]
    foreach delay {max min} {
      set paths [find_timing_paths -path_delay $delay -scenes $name -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
      set slack [expr {[llength $paths] ? [[lindex $paths 0] slack] * 1e9 : "none"}]
      dict set figures "$name $delay" $slack
    }
  }
  return $figures
}

proc pin_slack {iterm delay} {
  set pin [sta::db_to_sta_pin $iterm]
  set worst ""
  foreach scene [get_scenes] {
    set paths [find_timing_paths -path_delay $delay -to $pin -scenes [get_name $scene] -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} continue
    set slack [expr {[[lindex $paths 0] slack] * 1e9}]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal1 0.65
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.15
set_thread_count $::env(ROUTE_THREADS)

extract_corners before
set slack_before [worst_slacks]

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# The first cell up a clock net that is no buffer, inverter or delay cell
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_term $net]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] ? "port [[lindex $ports 0] getName]" : "open"}]
    }
    set inst [$driver getInst]
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend inputs $term }
    }
    if {[llength $inputs] != 1 || ![regexp {^sg13g2_(buf|inv|dlygate|dlyb)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return "open"
}

proc tie_level {net} {
  if {$net eq "NULL"} { return "" }
  set driver [driver_term $net]
  if {$driver eq "NULL"} { return "" }
  switch [[[$driver getInst] getMaster] getName] {
    sg13g2_tielo { return low }
    sg13g2_tiehi { return high }
  }
  return ""
}

# A spare is free while its inputs sit on ties and its output has no load.
# A spare register is free while its data input sits on a tie. A diode is
# free while its pin is open.
set spare_free  [dict create]
set spare_root  [dict create]
set tie_nets    [dict create low {} high {}]
set spare_count [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_.+_\d+$} [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  dict incr spare_count $master
  switch -glob $master {
    sg13g2_tielo - sg13g2_tiehi {
      set level [expr {$master eq "sg13g2_tielo" ? "low" : "high"}]
      set term [output_term $inst]
      dict lappend tie_nets $level [list $inst [$term getNet]]
    }
    sg13g2_antennanp {
      set open 1
      foreach term [signal_terms $inst] {
        if {[$term getNet] ne "NULL"} { set open 0 }
      }
      if {$open} { dict lappend spare_free $master $inst }
    }
    sg13g2_sdfrbpq_* {
      if {[tie_level [[$inst findITerm D] getNet]] eq "low"} {
        dict lappend spare_free $master $inst
        dict set spare_root [$inst getName] [clock_root [[$inst findITerm CLK] getNet]]
      }
    }
    default {
      set term [output_term $inst]
      set net [$term getNet]
      if {$net eq "NULL" || [loads_of $net] == 0} { dict lappend spare_free $master $inst }
    }
  }
}
if {![dict size $spare_count]} { error "metal: the layout holds no spare cells" }

proc find_spare {master point {root ""}} {
  global spare_free spare_root
  if {![dict exists $spare_free $master]} { return "NULL" }
  set best "NULL"
  set best_distance 0
  foreach inst [dict get $spare_free $master] {
    if {$root ne "" && [dict get $spare_root [$inst getName]] ne $root} continue
    set gap [distance $point [location $inst]]
    if {$best eq "NULL" || $gap < $best_distance} {
      set best $inst
      set best_distance $gap
    }
  }
  return $best
}

proc nearest_spare {master point {root ""}} {
  set inst [find_spare $master $point $root]
  if {$inst eq "NULL"} { return {NULL 0} }
  list $inst [distance $point [location $inst]]
}

proc use_spare {inst} {
  global spare_free
  set master [[$inst getMaster] getName]
  set left [lsearch -all -inline -not -exact [dict get $spare_free $master] $inst]
  dict set spare_free $master $left
}

# ----------------------------------------------------------------------------
# Positions of the patch
# ----------------------------------------------------------------------------

# Each gate and register of the patch is pulled towards the cells of the
# layout it connects to, and towards the other items it shares a net with.
set items {}
array set item_master {}
array set item_pins {}
foreach gate $metal_gates {
  lassign $gate name master pins
  lappend items $name
  set item_master($name) $master
  set item_pins($name) $pins
}
array set register_of {}
foreach register $metal_registers {
  lassign $register name q_net reference d_source reset_source
  lappend items $name
  set item_master($name) sg13g2_sdfrbpq_1
  set pins [list [list D $d_source] [list Q [list spare_q $name]]]
  if {[llength $reset_source]} { lappend pins [list RESET_B $reset_source] }
  set item_pins($name) $pins
  set register_of($name) $register
}

proc anchor_of {source} {
  global block
  lassign $source kind first second
  if {$kind eq "moved"} { set kind net }
  switch $kind {
    net {
      set net [$block findNet $first]
      if {$net eq "NULL"} { error "metal: net $first is not in the layout" }
      set driver [driver_term $net]
      if {$driver ne "NULL"} { return [location [$driver getInst]] }
      set ports [$net getBTerms]
      if {[llength $ports]} {
        set box [[lindex $ports 0] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
      return {}
    }
    register {
      set inst [$block findInst $first]
      if {$inst eq "NULL"} { error "metal: register $first is not in the layout" }
      return [location $inst]
    }
    port {
      set term [$block findBTerm $first]
      if {$term eq "NULL"} { error "metal: port $first is not in the layout" }
      set box [$term getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return {}
}

array set anchors {}
array set links {}
foreach name $items {
  set anchors($name) {}
  set links($name) {}
}
array set net_items {}
foreach name $items {
  foreach pin $item_pins($name) {
    lassign $pin pin_name source
    set kind [lindex $source 0]
    if {$kind eq "new"} {
      lappend net_items([lindex $source 1]) $name
    } elseif {$kind eq "spare_q"} {
      lappend net_items(q:[lindex $source 1]) $name
    } else {
      set point [anchor_of $source]
      if {[llength $point]} { lappend anchors($name) $point }
    }
  }
}
foreach target $metal_targets {
  lassign $target register pin source
  set point [anchor_of [list register $register]]
  set kind [lindex $source 0]
  if {$kind eq "new"} { lappend net_items(target:[lindex $source 1]) $point }
  if {$kind eq "spare_q"} { lappend net_items(target:q:[lindex $source 1]) $point }
}
# The new net of a move pulls its driver towards the loads it takes over
foreach move $metal_moves {
  lassign $move layout_net source
  set net [$block findNet $layout_net]
  if {$net eq "NULL"} { error "metal: net $layout_net is not in the layout" }
  if {[lindex $source 0] ne "new"} continue
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} { lappend net_items(target:[lindex $source 1]) [location [$term getInst]] }
  }
}
foreach key [array names net_items] {
  if {[string match target:* $key]} continue
  foreach name $net_items($key) {
    foreach other $net_items($key) {
      if {$other ne $name} { lappend links($name) $other }
    }
    if {[info exists net_items(target:$key)]} {
      foreach point $net_items(target:$key) { lappend anchors($name) $point }
    }
  }
}

array set position {}
array set placed_at {}
proc relax {passes} {
  global items anchors links position placed_at
  for {set pass 0} {$pass < $passes} {incr pass} {
    foreach name $items {
      if {[info exists placed_at($name)]} {
        set position($name) $placed_at($name)
        continue
      }
      set points $anchors($name)
      foreach other $links($name) {
        if {[info exists position($other)]} { lappend points $position($other) }
      }
      if {![llength $points]} continue
      set x 0
      set y 0
      foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      set position($name) [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
  }
}
relax 30
foreach name $items {
  if {![info exists position($name)]} { error "metal: $name reaches no cell of the layout" }
}

# ----------------------------------------------------------------------------
# Spare choice
# ----------------------------------------------------------------------------

# Other spare types that do a gate's job come with the patch, each as a map
# of the gate's pins onto the spare's and the spare's pins held at a level.
set substitutes [expr {[info exists metal_substitutes] ? $metal_substitutes : {}}]

set choice       [dict create]
set not_provided {}
set substituted  {}

# Registers first, each on a spare of its reference register's clock root
foreach register $metal_registers {
  lassign $register name q_net reference
  set reference_inst [$block findInst $reference]
  if {$reference_inst eq "NULL"} { error "metal: reference register $reference is not in the layout" }
  set root [clock_root [[$reference_inst findITerm CLK] getNet]]
  lassign [nearest_spare sg13g2_sdfrbpq_1 $position($name) $root] inst gap
  if {$inst eq "NULL"} {
    lappend not_provided [list $name sg13g2_sdfrbpq_1 "no free spare register on $root"]
    continue
  }
  use_spare $inst
  dict set choice $name [list $inst {} {}]
  set placed_at($name) [location $inst]
  relax 10
  puts "metal: $name on [$inst getName] ([um $gap] um, clock root $root)"
}

# Gates in the order the patch lists them, each on the cheapest free spare
foreach name $items {
  if {[info exists register_of($name)]} continue
  set master $item_master($name)
  set options [list [list $master {} {}]]
  if {[dict exists $substitutes $master]} {
    foreach option [dict get $substitutes $master] { lappend options $option }
  }
  set best {}
  set best_cost 0
  foreach option $options {
    lassign $option spare_master pin_map held
    lassign [nearest_spare $spare_master $position($name)] inst gap
    if {$inst eq "NULL"} continue
    set cost [expr {$gap + ($spare_master eq $master ? 0 : $substitute_cost * $dbu)}]
    if {![llength $best] || $cost < $best_cost} {
      set best [list $inst $pin_map $held $gap]
      set best_cost $cost
    }
  }
  if {![llength $best]} {
    lappend not_provided [list $name $master "no free spare of this type or a substitute"]
    continue
  }
  lassign $best inst pin_map held gap
  use_spare $inst
  dict set choice $name [list $inst $pin_map $held]
  if {[[$inst getMaster] getName] ne $master} { lappend substituted [list $name $master [[$inst getMaster] getName]] }
  set placed_at($name) [location $inst]
  relax 4
  puts "metal: $name ($master) on [$inst getName] ([um $gap] um)"
}

# Ties count as left while they have a load to spare.
proc write_report {} {
  global out_dir choice not_provided substituted spare_count spare_free tie_nets tie_loads
  set report [open $out_dir/metal_spares.txt w]
  puts $report [format "%-24s %8s %8s %8s" cell layout taken left]
  set taken [dict create]
  dict for {name entry} $choice { dict incr taken [[[lindex $entry 0] getMaster] getName] }
  foreach master [lsort [dict keys $spare_count]] {
    set left [expr {[dict exists $spare_free $master] ? [llength [dict get $spare_free $master]] : 0}]
    set used [expr {[dict exists $taken $master] ? [dict get $taken $master] : 0}]
    if {$master in {sg13g2_tielo sg13g2_tiehi}} {
      set left 0
      foreach entry [dict get $tie_nets [expr {$master eq "sg13g2_tielo" ? "low" : "high"}]] {
        set net [lindex $entry 1]
        if {$net eq "NULL" || [loads_of $net] < $tie_loads} { incr left }
      }
      set used "-"
    }
    puts $report [format "%-24s %8d %8s %8d" $master [dict get $spare_count $master] $used $left]
  }
  puts $report ""
  foreach entry $substituted { puts $report "substituted [lindex $entry 0]: [lindex $entry 1] on [lindex $entry 2]" }
  foreach entry $not_provided { puts $report "not provided [lindex $entry 0]: [lindex $entry 1], [lindex $entry 2]" }
  dict for {name entry} $choice { puts $report "taken [[lindex $entry 0] getName] for $name" }
  close $report
}

if {[llength $not_provided]} {
  write_report
  foreach entry $not_provided { puts "metal: not provided [lindex $entry 0] ([lindex $entry 1]): [lindex $entry 2]" }
  error "metal: the spares cannot take the patch, see $out_dir/metal_spares.txt"
}

# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------

global_route -start_incremental

set touched [dict create]
set tie_changes {}
set move_records {}
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
}

# Spares and their ties are dont_touch, so that no repair takes them. The
# mark is lifted for the rewiring alone and set again after it.
proc attach {term net} {
  set old [$term getNet]
  if {$old eq $net} return
  set inst [$term getInst]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  set where "[$inst getName]/[[$term getMTerm] getName]"
  if {$old ne "NULL" && [tie_level $old] ne ""} { lappend ::tie_changes "$where off tie [$old getName]" }
  if {[tie_level $net] ne ""} { lappend ::tie_changes "$where onto tie [$net getName]" }
  if {$old ne "NULL"} {
    $term disconnect
    touch $old
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      dict unset ::touched [$old getName]
      set held [lsearch -all -inline -not -exact $held $old]
      odb::dbNet_destroy $old
    }
  }
  $term connect $net
  touch $net
  foreach object $held { $object setDoNotTouch 1 }
}

# A held level comes from the tie of its level nearest the spare that has a
# load to spare. A cluster's spare tie has no net, and wiring it would add a
# cell to the netlist that sign-off compares, so it is taken only where
# METAL_SPARE_TIES is set.
proc tie_net {level point} {
  global tie_nets tie_loads block
  set spare_ties [expr {[info exists ::env(METAL_SPARE_TIES)] && $::env(METAL_SPARE_TIES)}]
  set best "NULL"
  set best_distance 0
  foreach entry [dict get $tie_nets $level] {
    lassign $entry inst net
    if {$net eq "NULL" && !$spare_ties} continue
    if {$net ne "NULL" && [loads_of $net] >= $tie_loads} continue
    set gap [distance $point [location $inst]]
    if {$best eq "NULL" || $gap < $best_distance} {
      set best $entry
      set best_distance $gap
    }
  }
  if {$best eq "NULL"} { error "metal: no tie $level left with a load to spare" }
  lassign $best inst net
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "metal_tie_[$inst getName]"]
    attach [output_term $inst] $net
    set entries {}
    foreach entry [dict get $tie_nets $level] {
      if {[lindex $entry 0] eq $inst} { set entry [list $inst $net] }
      lappend entries $entry
    }
    dict set tie_nets $level $entries
  }
  return $net
}

set new_nets [dict create]
proc source_net {source point} {
  global block new_nets choice
  lassign $source kind first second
  switch $kind {
    new {
      if {![dict exists $new_nets $first]} {
        set net [$block findNet $first]
        if {$net ne "NULL"} { error "metal: net $first is already in the layout" }
        dict set new_nets $first [odb::dbNet_create $block $first]
      }
      return [dict get $new_nets $first]
    }
    net {
      set net [$block findNet $first]
      if {$net eq "NULL"} { error "metal: net $first is not in the layout" }
      return $net
    }
    register {
      set inst [$block findInst $first]
      if {$inst eq "NULL"} { error "metal: register $first is not in the layout" }
      set net [[$inst findITerm $second] getNet]
      if {$net eq "NULL"} { error "metal: $first/$second drives no net" }
      return $net
    }
    port {
      set term [$block findBTerm $first]
      if {$term eq "NULL"} { error "metal: port $first is not in the layout" }
      return [$term getNet]
    }
    spare_q {
      set inst [lindex [dict get $choice $first] 0]
      return [[$inst findITerm Q] getNet]
    }
    tie { return [tie_net $first $point] }
    moved {
      foreach move $::metal_moves {
        if {[lindex $move 0] eq $first} { return [source_net [lindex $move 1] $point] }
      }
      error "metal: no move of net $first"
    }
  }
  error "metal: no rule for a $kind source"
}

# Register outputs keep their chain and take the register's name, so that
# the checks can pair them with the new netlist.
foreach register $metal_registers {
  lassign $register name q_net reference d_source reset_source
  set inst [lindex [dict get $choice $name] 0]
  set net [[$inst findITerm Q] getNet]
  if {$q_net ne "" && [$block findNet $q_net] eq "NULL"} { $net rename $q_net }
  touch $net
}

foreach register $metal_registers {
  lassign $register name q_net reference d_source reset_source
  set inst [lindex [dict get $choice $name] 0]
  attach [$inst findITerm D] [source_net $d_source [location $inst]]
  if {[llength $reset_source]} { attach [$inst findITerm RESET_B] [source_net $reset_source [location $inst]] }
}

# Moves: every load of the layout net goes to the new net, before any spare
# that reads the layout net is wired
set moved_loads 0
foreach move $metal_moves {
  lassign $move layout_net source
  set net [$block findNet $layout_net]
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} { lappend loads $term }
  }
  if {![llength $loads]} { error "metal: net $layout_net has no load to move" }
  set point [location [[lindex $loads 0] getInst]]
  set target [source_net $source $point]
  foreach term $loads { attach $term $target }
  touch $net
  incr moved_loads [llength $loads]
  puts "metal: moved [llength $loads] loads of $layout_net onto [$target getName]"
  lappend move_records [list [llength $loads] $layout_net [$target getName]]
}

foreach name $items {
  if {[info exists register_of($name)]} continue
  lassign [dict get $choice $name] inst pin_map held
  foreach pin $item_pins($name) {
    lassign $pin pin_name source
    set spare_pins [expr {[dict exists $pin_map $pin_name] ? [dict get $pin_map $pin_name] : $pin_name}]
    set net [source_net $source [location $inst]]
    foreach spare_pin $spare_pins {
      set term [$inst findITerm $spare_pin]
      if {$term eq "NULL"} { error "metal: [[$inst getMaster] getName] has no pin $spare_pin" }
      attach $term $net
    }
  }
  foreach {spare_pin level} $held {
    set term [$inst findITerm $spare_pin]
    if {[tie_level [$term getNet]] ne $level} { attach $term [tie_net $level [location $inst]] }
  }
}

foreach target $metal_targets {
  lassign $target register pin source
  set inst [$block findInst $register]
  if {$inst eq "NULL"} { error "metal: register $register is not in the layout" }
  attach [$inst findITerm $pin] [source_net $source [location $inst]]
}

# The spare goes where its loads are (a delay gate), or between them and
# the driver (a buffer).
proc insert_spare {master net loads name {with_driver 1}} {
  global block
  set points {}
  foreach term $loads { lappend points [location [$term getInst]] }
  set driver [driver_term $net]
  if {$with_driver && $driver ne "NULL"} { lappend points [location [$driver getInst]] }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set point [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  lassign [nearest_spare $master $point] inst gap
  if {$inst eq "NULL"} { return "NULL" }
  use_spare $inst
  set input "NULL"
  foreach term [signal_terms $inst] {
    if {[$term isInputSignal]} { set input $term }
  }
  set new [odb::dbNet_create $block $name]
  attach $input $net
  attach [output_term $inst] $new
  foreach term $loads { attach $term $new }
  return $inst
}

# ----------------------------------------------------------------------------
# Fanout
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the nets that the patch reads. The gates
# that the change left without a load still load those nets, so their
# inputs move to ties until the limit holds. A gate is left without a load
# when every load of its outputs is such a gate too.
set fanout_limit 8

proc removable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]]} { return 0 }
  expr {![regexp {^sg13g2_(s?df|dl|s?lgcp|tie|antenna|fill|decap)} [$master getName]]}
}

proc dead_gates {} {
  global block touched
  set dead [dict create]
  set queue {}
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { lappend queue $net }
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [driver_term $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[dict exists $dead [$inst getName]] || ![removable $inst]} continue
    set alive 0
    foreach term [signal_terms $inst] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
      if {[llength [[$term getNet] getBTerms]]} { set alive 1 }
      foreach load [[$term getNet] getITerms] {
        if {[$load isInputSignal] && ![dict exists $dead [[$load getInst] getName]]} { set alive 1 }
      }
    }
    if {$alive} continue
    dict set dead [$inst getName] 1
    foreach term [signal_terms $inst] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend queue [$term getNet] }
    }
  }
  return $dead
}

set dead [dead_gates]
set shed {}
set over {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [driver_term $net] eq "NULL" || [tie_level $net] ne ""} continue
  foreach term [$net getITerms] {
    if {[loads_of $net] <= $fanout_limit} break
    if {![$term isInputSignal] || ![dict exists $dead [[$term getInst] getName]]} continue
    attach $term [tie_net low [location [$term getInst]]]
    lappend shed "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  if {[loads_of $net] > $fanout_limit} { lappend over "$name ([loads_of $net] loads)" }
}
puts "metal: [dict size $dead] gates left without a load, [llength $shed] of their inputs tied"

# A net still over the limit hands the spares that the patch put on it to a
# spare buffer, which takes one load in their place.
set taken_spares [dict create]
dict for {name entry} $choice { dict set taken_spares [[lindex $entry 0] getName] 1 }
set fanout_repairs {}
set still_over {}
foreach entry $over {
  set name [lindex $entry 0]
  set net [$block findNet $name]
  set patch_loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [dict exists $taken_spares [[$term getInst] getName]]} { lappend patch_loads $term }
  }
  if {![llength $patch_loads]} {
    lappend still_over $entry
    continue
  }
  # Where the patch's loads are too few, the layout's loads nearest them
  # join them behind the buffer.
  set x 0
  set y 0
  foreach term $patch_loads {
    lassign [location [$term getInst]] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set centre [list [expr {$x / [llength $patch_loads]}] [expr {$y / [llength $patch_loads]}]]
  set others {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [lsearch -exact $patch_loads $term] < 0} {
      lappend others [list [distance $centre [location [$term getInst]]] $term]
    }
  }
  foreach pair [lsort -real -index 0 $others] {
    if {[loads_of $net] - [llength $patch_loads] + 1 <= $fanout_limit} break
    lappend patch_loads [lindex $pair 1]
  }
  if {[loads_of $net] - [llength $patch_loads] + 1 > $fanout_limit || [llength $patch_loads] > $fanout_limit} {
    lappend still_over $entry
    continue
  }
  set inst [insert_spare sg13g2_buf_4 $net $patch_loads "metal_fanout_[llength $fanout_repairs]" 0]
  if {$inst eq "NULL"} { error "metal: no free spare buffer for the fanout of $name" }
  lappend fanout_repairs [list fanout $name [$inst getName] "[llength $patch_loads] loads"]
  puts "metal: [$inst getName] takes the patch's [llength $patch_loads] loads of $name ([loads_of $net] loads left)"
}
if {[llength $still_over]} { error "metal: over the fanout limit of $fanout_limit: [join $still_over {, }]" }

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------

# Every cell is fixed while the router works (FIRM, which the DEF writes as
# FIXED), and takes its own status back before the database is written.
proc fix_cells {} {
  global block
  foreach inst [$block getInsts] { $inst setPlacementStatus FIRM }
}

proc route_touched {nets} {
  global block out_dir
  fix_cells
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $out_dir/metal_route_drc.rpt -verbose 1
}

route_touched [dict keys $touched]
set rerouted [dict keys $touched]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# A rerouted net that breaks an antenna rule first hops to an upper layer
# by a metal bridge, which adds no cell. One that still breaks it takes the
# nearest free spare diode at its first gate, since no new diode can be
# placed.
proc antenna_nets {report_file} {
  set nets {}
  set net ""
  set source [open $report_file r]
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*Net:?\s+(\S+)} $line -> name]} { set net $name }
    if {$net ne "" && [regexp -nocase {violat} $line] && [lsearch -exact $nets $net] < 0} { lappend nets $net }
  }
  close $source
  return $nets
}

set diodes_taken {}
set antenna_found ""
for {set round 0} {$round < 3} {incr round} {
  set antenna_count [check_antennas -report_file $out_dir/metal_antenna.rpt]
  if {$antenna_found eq ""} { set antenna_found $antenna_count }
  if {!$antenna_count} break

  if {$round == 0} {
    set cells [llength [$block getInsts]]
    repair_antennas sg13g2_antennanp -jumper_only -ratio_margin 30
    if {[llength [$block getInsts]] != $cells} { error "metal: the antenna bridges added cells" }
    detailed_route -output_drc $out_dir/metal_route_drc.rpt -verbose 1
    continue
  }

  set nets {}
  foreach name [lsort -unique $rerouted] {
    if {[$block findNet $name] ne "NULL" && [ant::check_net_violation $name]} { lappend nets $name }
  }
  foreach name [antenna_nets $out_dir/metal_antenna.rpt] {
    if {$name ni $nets} { lappend nets $name }
  }
  if {![llength $nets]} { error "metal: $antenna_count antenna violations, and no net found with one" }
  global_route -start_incremental
  set touched [dict create]
  foreach name $nets {
    set net [$block findNet $name]
    set points {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} { lappend points [location [$term getInst]] }
    }
    if {![llength $points]} continue
    lassign [nearest_spare sg13g2_antennanp [lindex $points 0]] diode gap
    if {$diode eq "NULL"} { error "metal: no free spare diode for $name" }
    use_spare $diode
    foreach term [signal_terms $diode] { attach $term $net }
    lappend diodes_taken [list [$diode getName] $name [um $gap]]
    puts "metal: diode [$diode getName] on $name ([um $gap] um)"
  }
  route_touched [dict keys $touched]
  lappend rerouted {*}[dict keys $touched]
}

# ----------------------------------------------------------------------------
# Timing on the spares alone
# ----------------------------------------------------------------------------

# No repair command may use a spare, so hold is mended by a spare delay
# gate ahead of the register, and slew or load by a spare buffer on the
# long net, each wired here. Setup is only checked: the change's paths
# are short against the period, and a miss keeps the layout out of make.
set patch_ends {}
foreach target $metal_targets {
  lassign $target register pin
  lappend patch_ends [[$block findInst $register] findITerm $pin]
}
foreach register $metal_registers {
  lappend patch_ends [[lindex [dict get $choice [lindex $register 0]] 0] findITerm D]
}

# Pins over their slew or load limit, by the timer's report
proc limit_pins {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+.*\(VIOLATED\)} $line -> pin]} { dict set pins $pin 1 }
  }
  return $pins
}

set repairs $fanout_repairs
for {set round 0} {$round < 3} {incr round} {
  extract_corners after_$round
  global_route -start_incremental
  set touched [dict create]
  set changed 0

  foreach term $patch_ends {
    set hold [pin_slack $term min]
    if {$hold ne "" && $hold < $hold_margin} {
      set inst [insert_spare sg13g2_dlygate4sd3_1 [$term getNet] [list $term] "metal_hold_[llength $repairs]" 0]
      if {$inst eq "NULL"} { error "metal: no free spare delay gate for hold at [[$term getInst] getName]" }
      lappend repairs [list hold [[$term getInst] getName] [$inst getName] [format %.3f $hold]]
      incr changed
    }
  }

  set over [limit_pins]
  foreach name [lsort -unique $rerouted] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set loads {}
    set hit 0
    foreach term [$net getITerms] {
      if {[dict exists $over [get_full_name [sta::db_to_sta_pin $term]]]} { set hit 1 }
      if {[$term isInputSignal]} { lappend loads $term }
    }
    if {!$hit || ![llength $loads]} continue
    set inst [insert_spare sg13g2_buf_4 $net $loads "metal_drive_[llength $repairs]"]
    if {$inst eq "NULL"} { error "metal: no free spare buffer for $name" }
    lappend repairs [list drive $name [$inst getName] slew]
    incr changed
  }

  if {!$changed} {
    global_route -end_incremental
    break
  }
  route_touched [dict keys $touched]
  lappend rerouted {*}[dict keys $touched]
}
set slack_after [worst_slacks]
set patch_slacks {}
foreach term $patch_ends {
  lappend patch_slacks [list [[$term getInst] getName] [pin_slack $term max] [pin_slack $term min]]
}

# ----------------------------------------------------------------------------
# Checks and database
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)]} { $inst setPlacementStatus [lindex $before($name) 3] }
}

# A fault case moves one taken spare by a site, which the check below must
# catch (METAL_FAULT=move).
if {[info exists ::env(METAL_FAULT)] && $::env(METAL_FAULT) eq "move"} {
  set inst [lindex [dict get $choice [lindex $items 0]] 0]
  set status [$inst getPlacementStatus]
  lassign [$inst getOrigin] x y
  $inst setPlacementStatus PLACED
  $inst setOrigin [expr {$x + [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
  $inst setPlacementStatus $status
}

set moved 0
set resized 0
set lost 0
foreach name [array names before] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr lost
    continue
  }
  if {[[$inst getMaster] getName] ne [lindex $before($name) 0]} { incr resized }
  if {[list [$inst getOrigin] [$inst getOrient]] ne [lrange $before($name) 1 2]} { incr moved }
}
set added [expr {[llength [$block getInsts]] - [array size before] + $lost}]
if {$added || $moved || $resized || $lost} {
  error "metal: the base layers changed: $added cells added, $lost removed, $moved moved, $resized resized"
}

drt::check_drc -output_file $out_dir/metal_drc.rpt
set drc_count 0
set source [open $out_dir/metal_drc.rpt r]
while {[gets $source line] >= 0} { if {[regexp {^\s*violation type} $line]} { incr drc_count } }
close $source
set antenna_count [check_antennas -report_file $out_dir/metal_antenna.rpt]

write_report
set rerouted [lsort -unique $rerouted]
set report [open $out_dir/metal_changes.txt w]
puts $report "cells added      0"
puts $report "cells moved      0"
puts $report "spares taken     [dict size $choice]"
puts $report "antenna found    $antenna_found"
puts $report "loads moved      $moved_loads"
puts $report "tie pins changed [llength $tie_changes]"
puts $report "dead inputs tied [llength $shed]"
puts $report "diodes taken     [llength $diodes_taken]"
puts $report "repairs          [llength $repairs]"
puts $report "nets rerouted    [llength $rerouted]"
puts $report "antenna left     $antenna_count"
puts $report "router drc       $drc_count"
puts $report ""
puts $report [format "%-18s %-5s %10s %10s" scene delay before after]
foreach key [lsort [dict keys $slack_before]] {
  puts $report [format "%-18s %-5s %10s %10s" {*}$key [ns [dict get $slack_before $key]] [ns [dict get $slack_after $key]]]
}
puts $report ""
puts $report [format "%-52s %10s %10s" "patch end" setup hold]
foreach entry $patch_slacks {
  lassign $entry name setup hold
  puts $report [format "%-52s %10s %10s" $name [ns $setup] [ns $hold]]
}
puts $report ""
foreach entry $move_records {
  lassign $entry count layout_net target
  set driver [driver_term [$block findNet $target]]
  set by [expr {$driver eq "NULL" ? "no driver" : "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"}]
  puts $report "moved $count loads of $layout_net onto $target, driven by $by"
}
foreach entry $tie_changes { puts $report "tie $entry" }
foreach entry $repairs { puts $report "repair [join $entry { }]" }
foreach entry $diodes_taken { puts $report "diode [join $entry { }] um" }
foreach entry $shed { puts $report "tied $entry" }
foreach name $rerouted { puts $report "rerouted $name" }
close $report

puts "metal: [dict size $choice] spares taken, [llength $repairs] repairs, [llength $rerouted] nets rerouted, $antenna_count antenna violations, $drc_count router violations"

# A layout that misses is kept for a look under another name, so that make
# takes nothing from it.
set misses {}
foreach entry $patch_slacks {
  lassign $entry name setup hold
  if {$setup ne "" && $setup < $setup_margin} { lappend misses "setup at $name" }
  if {$hold ne "" && $hold < 0} { lappend misses "hold at $name" }
}
if {$antenna_count} { lappend misses "$antenna_count antenna violations" }
if {$drc_count} { lappend misses "$drc_count router violations" }
if {[llength $misses]} {
  write_db  $out_dir/metal_failed.odb
  write_def $out_dir/metal_failed.def
  error "metal: [join $misses {, }]"
}

write_db  $out_dir/6_final.odb
write_def $out_dir/6_final.def
