# ============================================================================
# eco_clock.tcl    Insertion delay trim on the routed layout
# ============================================================================

set clock_tree_built 1
source flow/setup.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Targets at the slow corner, the mean rising arrival at a domain's sinks.
array set insertion_target {
  sys  2.7
  cfg  2.7
  ing  3.0
}
array set domain_clock {
  sys    sys_clk
  cfg    cfg_clk
  ing    ing_clk
  strip  smp_clk_s
  wide   smp_clk_w
}

set chain_cell   sg13g2_inv_2
set rules_file   $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set slow_spef    $out_dir/5_3_clock_eco_slow.spef
# A level whose trees come out of routing further from their targets may
# allow more rounds (FLOW_CLOCK_ROUNDS). A pair added behind a chain of one
# pair gains far less than the chain's own pair, whose last inverter drives
# the tree, so such a chain grows by about one pair a round.
set max_rounds [expr {[info exists ::env(FLOW_CLOCK_ROUNDS)] && $::env(FLOW_CLOCK_ROUNDS) ne "" ? $::env(FLOW_CLOCK_ROUNDS) : 4}]

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The kit's rules give nominal wires. The slow corner takes 12% more
# capacitance through the SPEF's unit, as the hand-off views do.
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
  file delete $slow_spef.nominal
  read_spef $slow_spef
}

# ----------------------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------------------

# Sinks are the clock pins of registers, latches and SRAMs, and a sink's
# arrival is that of the rising edge, midway between early and late.
proc rising_arrival {scene clock pin} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Mean, skew and sink count of every clock in every scene.
proc clock_figures {} {
  set figures {}
  foreach scene [get_scenes] {
    set scene [get_name $scene]
    set_scene $scene
    set macro_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] \
      -filter "direction == input && name =~ *_CLK"]
    foreach clock [all_clocks] {
      if {[get_property $clock is_virtual]} continue
      set name [get_name $clock]
      set times {}
      set pins {}
      foreach pin [concat [all_registers -clock $name -clock_pins] $macro_pins] {
        set time [rising_arrival $scene $name $pin]
        if {$time eq ""} continue
        lappend times $time
        lappend pins $pin
      }
      if {![llength $times]} continue
      if {$scene eq "func_s_slow"} { set ::sinks_of($name) $pins }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
      dict set figures $scene $name [list $mean $skew [llength $times]]
    }
  }

  # In shift every domain runs on scan_clk, and its sinks are those of its
  # own clock in function.
  global domain_clock
  foreach domain {sys cfg ing strip wide} {
    set times {}
    foreach pin $::sinks_of($domain_clock($domain)) {
      set time [rising_arrival shift_slow scan_clk $pin]
      if {$time ne ""} { lappend times $time }
    }
    dict set figures shift_slow $domain [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $figures
}

# A domain's mean over both functional modes, which differ only for ing_clk.
proc domain_mean {figures domain} {
  global domain_clock
  set means {}
  foreach scene {func_s_slow func_w_slow} {
    lappend means [lindex [dict get $figures $scene $domain_clock($domain)] 0]
  }
  expr {[tcl::mathop::+ {*}$means] / [llength $means]}
}

# ----------------------------------------------------------------------------
# Delay chains
# ----------------------------------------------------------------------------

# Chain cells are named clk_<domain>_delay_<index>, and the last one drives
# the tree net clk_<domain>_tree.
proc chain_cells {domain} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    if {[regexp "^clk_${domain}_delay_(\\d+)\$" [$inst getName] -> index]} {
      lappend cells [list $index $inst]
    }
  }
  lmap entry [lsort -integer -index 0 $cells] { lindex $entry 1 }
}

proc pair_delay {chain scene clock} {
  set cells [chain_cells $chain]
  set first [rising_arrival $scene $clock [get_pins [[lindex $cells 0] getName]/A]]
  set last  [rising_arrival $scene $clock [get_pins [[lindex $cells end] getName]/Y]]
  expr {2.0 * ($last - $first) / [llength $cells]}
}

# New pairs go between the last cell and the tree net, where the last one
# stood. That cell is held under dont_touch, which is lifted while its output
# is moved to the new net.
proc add_pairs {domain pairs} {
  global block chain_cell
  set master [[ord::get_db] findMaster $chain_cell]
  set cells [chain_cells $domain]
  set last [lindex $cells end]
  set tree [[$last findITerm Y] getNet]
  if {[$tree getName] ne "clk_${domain}_tree"} { error "eco: [$last getName] does not drive clk_${domain}_tree" }
  lassign [$last getLocation] x y

  set index [expr {[llength $cells] - 1}]
  set net [odb::dbNet_create $block clk_${domain}_delay_${index}_out]
  $last setDoNotTouch 0
  [$last findITerm Y] disconnect
  [$last findITerm Y] connect $net
  $last setDoNotTouch 1

  set added {}
  set count [expr {2 * $pairs}]
  for {set i 1} {$i <= $count} {incr i} {
    incr index
    set inst [odb::dbInst_create $block $master clk_${domain}_delay_$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    if {$i == $count} {
      set net $tree
    } else {
      set net [odb::dbNet_create $block clk_${domain}_delay_${index}_out]
    }
    [$inst findITerm Y] connect $net
    lappend added $inst
  }
  return $added
}

# The last pairs of a branch chain are taken out, and the cell before them
# drives the chain's tree net in their place.
proc remove_pairs {chain pairs} {
  global block
  set cells [chain_cells $chain]
  set kept [lindex $cells end-[expr {2 * $pairs}]]
  set tree [[[lindex $cells end] findITerm Y] getNet]
  set removed [lrange $cells end-[expr {2 * $pairs - 1}] end]
  foreach inst $removed { $inst setDoNotTouch 0 }
  foreach inst $removed {
    set out [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$out ne $tree} { odb::dbNet_destroy $out }
  }
  set out [[$kept findITerm Y] getNet]
  $kept setDoNotTouch 0
  [$kept findITerm Y] disconnect
  [$kept findITerm Y] connect $tree
  $kept setDoNotTouch 1
  odb::dbNet_destroy $out
  return $tree
}

# ----------------------------------------------------------------------------
# Before
# ----------------------------------------------------------------------------

set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
set_thread_count $::env(ROUTE_THREADS)

extract_slow
set before [clock_figures]
set figures $before
array set added_pairs {sys 0 cfg 0 ing 0 strip 0 wide 0}
array set removed_pairs {sys_scan 0 cfg_scan 0 ing_scan 0}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

# Each round adds whole pairs at the delay of the chain's own pairs, routes
# them and extracts again. Rounds end once every mean lies within half a
# pair of its target. A functional chain is never shortened here, because
# that would need the tree stage.
#
# The pairs delay the domain in shift too, and the latest domain there sets
# the scan_clk skew. A domain that ends after the mean of all scan_clk sinks
# gets the delay back from the branch chain on its root's scan_clk input,
# which function does not see. An early domain keeps the delay, which lowers
# the skew.
for {set round 1} {$round <= $max_rounds} {incr round} {
  set plan {}
  set trim {}
  set shift_all [lindex [dict get $figures shift_slow scan_clk] 0]
  foreach domain {sys cfg ing} {
    set mean [domain_mean $figures $domain]
    set delay [pair_delay $domain func_s_slow $domain_clock($domain)]
    set change [expr {round(($insertion_target($domain) - $mean) / $delay)}]
    puts [format "clock eco: round %d %-3s mean %.3f ns, pairs of %.3f ns, change %+d" \
      $round $domain $mean $delay $change]
    if {$change > 0} { dict set plan $domain $change }

    set branch [chain_cells ${domain}_scan]
    set shift_now [dict get $figures shift_slow $domain]
    set shift_gain [expr {$shift_now - [dict get $before shift_slow $domain]}]
    if {[llength $branch] < 4 || $shift_now <= $shift_all} continue
    set delay [pair_delay ${domain}_scan shift_slow scan_clk]
    set cut [expr {min(round($shift_gain / $delay), [llength $branch] / 2 - 1)}]
    puts [format "clock eco: round %d %-3s shift mean %.3f ns, branch pairs of %.3f ns, change %+d" \
      $round $domain $shift_now $delay [expr {-$cut}]]
    if {$cut > 0} { dict set trim ${domain}_scan $cut }
  }

  # The glitch-free mux's own flops have no functional target. Their chains
  # stand behind the sample clock roots' shift-mode muxes, and the routed
  # wires leave them early in shift, so they take pairs up to the mean of all
  # scan_clk sinks.
  foreach domain {strip wide} {
    set shift_now [dict get $figures shift_slow $domain]
    set delay [pair_delay $domain shift_slow scan_clk]
    set change [expr {round(($shift_all - $shift_now) / $delay)}]
    puts [format "clock eco: round %d %-5s shift mean %.3f ns, pairs of %.3f ns, change %+d" \
      $round $domain $shift_now $delay $change]
    if {$change > 0} { dict set plan $domain $change }
  }
  if {![dict size $plan] && ![dict size $trim]} break

  # Edits
  array unset placed_before
  foreach inst [$block getInsts] { set placed_before([$inst getName]) 1 }
  global_route -start_incremental
  set new_cells {}
  dict for {domain pairs} $plan {
    lappend new_cells {*}[add_pairs $domain $pairs]
    incr added_pairs($domain) $pairs
  }
  set trimmed_nets {}
  dict for {chain pairs} $trim {
    lappend trimmed_nets [remove_pairs $chain $pairs]
    incr removed_pairs($chain) $pairs
  }

  # Legalisation of the new cells alone
  if {[info exists ::env(FLOW_DECAP)] && $::env(FLOW_DECAP) ne ""} {
    source flow/decap.tcl
    clear_decap_around $new_cells 10.0
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![info exists placed_before([$inst getName])]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement
  global_connect
  set_dont_touch [lmap inst $new_cells { get_cells [$inst getName] }]

  # Touched nets
  set touched {}
  foreach net $trimmed_nets { dict set touched [$net getName] $net }
  foreach inst $new_cells {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "clock eco: round $round, [llength $new_cells] cells added, [dict size $touched] nets rerouted"
  global_route -end_incremental

  detailed_route -output_drc $out_dir/5_3_clock_eco_route_drc.rpt -verbose 1

  extract_slow
  set figures [clock_figures]
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

drt::check_drc -output_file $out_dir/5_3_clock_eco_drc.rpt
set antenna_count [check_antennas -report_file $out_dir/5_3_clock_eco_antenna.rpt]
set drc_count [expr {[file size $out_dir/5_3_clock_eco_drc.rpt] > 0}]
file delete $slow_spef

# ----------------------------------------------------------------------------
# Before and after
# ----------------------------------------------------------------------------

puts [format "clock eco: %-8s %-6s %6s %10s %10s %10s %10s" clock mode pairs before after target skew]
foreach {scene clock domain} {
  func_s_slow sys_clk sys  func_s_slow cfg_clk cfg  func_s_slow ing_clk ing
  func_w_slow sys_clk sys  func_w_slow cfg_clk cfg  func_w_slow ing_clk ing
  shift_slow scan_clk {}
} {
  lassign [dict get $before $scene $clock] mean_before
  lassign [dict get $figures $scene $clock] mean_after skew_after
  set mode [string range $scene 0 end-5]
  if {$domain eq ""} {
    set pairs -
    set target -
  } else {
    set pairs +$added_pairs($domain)
    set target [format %.3f $insertion_target($domain)]
  }
  puts [format "clock eco: %-8s %-6s %6s %10.3f %10.3f %10s %10.3f" \
    $clock $mode $pairs $mean_before $mean_after $target $skew_after]
}
foreach domain {sys cfg ing} {
  puts [format "clock eco: %-8s %-6s %6s %10.3f %10.3f %10s %10s" $domain_clock($domain) shift \
    [format %+d [expr {-$removed_pairs(${domain}_scan)}]] [dict get $before shift_slow $domain] [dict get $figures shift_slow $domain] - -]
}
foreach domain {strip wide} {
  puts [format "clock eco: %-8s %-6s %6s %10.3f %10.3f %10s %10s" $domain_clock($domain) shift \
    +$added_pairs($domain) [dict get $before shift_slow $domain] [dict get $figures shift_slow $domain] - -]
}
puts "clock eco: $antenna_count antenna violations, [expr {$drc_count ? "router violations left" : "0 router violations"}]"
if {$antenna_count || $drc_count} { error "clock eco: violations left" }

write_db  $out_dir/5_3_clock_eco.odb
write_def $out_dir/5_3_clock_eco.def
