# ============================================================================
# cts.tcl    Clock trees, delay chains and SRAM clock pins
# ============================================================================

source flow/setup.tcl

set block  [ord::get_db_block]
set to_dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Insertion delay at the slow corner, the mean arrival at a domain's sinks.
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

set chain_cell       sg13g2_inv_2
set fanout_limit     8
set cluster_size     [expr {$fanout_limit - 1}]
set shift_tolerance  0.05

# ----------------------------------------------------------------------------
# Netlist walks
# ----------------------------------------------------------------------------

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return ""
}

proc loads_of {net} {
  lmap term [$net getITerms] { expr {[$term isOutputSignal] ? [continue] : $term} }
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { return [$term getNet] }
  }
  return NULL
}

proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

proc place_at {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

proc centre_of {terms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach term $terms {
    lassign [[$term getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $terms]}] [expr {$sum_y / [llength $terms]}]
}

# Mean and spread of the rising arrival, midway between early and late, at
# the given pins for one clock.
proc arrival_figures {clock pins} {
  set times {}
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend times [expr {($early + $late) / 2.0}]
    }
  }
  if {![llength $times]} { error "cts: no arrival of $clock found" }
  list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
       [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] [llength $times]
}

proc sta_pin {term} {
  get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# ----------------------------------------------------------------------------
# Clock roots
# ----------------------------------------------------------------------------

# The shift-mode muxes are the loads of scan_clk behind its buffers, each
# named after its domain in the RTL.
set root_of {}
set pending [list [[$block findBTerm scan_clk] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach term [loads_of $net] {
    set inst [$term getInst]
    if {[is_repeater $inst]} {
      lappend pending [output_net $inst]
    } elseif {[regexp {u_(\w+)_root} [$inst getName] -> domain]} {
      dict set root_of $domain $inst
    }
  }
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a tree of their own, clocked
# earlier than their capture flops. Their clock pins are taken off before
# the tree and hung on a leaf of the register tree after it.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || ![regexp {^[AB]_CLK$} [[$term getMTerm] getName]]} continue
    dict for {domain root} $root_of {
      if {[output_net $root] eq $net} { lappend macro_clocks [list $term $domain] }
    }
  }
}
foreach entry $macro_clocks {
  [lindex $entry 0] disconnect
}

# ----------------------------------------------------------------------------
# Delay chains
# ----------------------------------------------------------------------------

# Each root drives a chain of inverter pairs, so that rise and fall stay
# matched, and the chain drives the tree. It is laid on the line from the
# root to the centre of its sinks. The gates of the glitch-free mux stay on
# the sample clock roots, ahead of any chain, and the mux's own flops get a
# branch chain of their own that matches them to ing_clk in shift.
set tree_net   {}
set chain_of   {}
set chain_from {}

proc build_chain {domain source_net sink_terms pairs {at_sinks 0}} {
  global block chain_cell tree_net chain_of chain_from
  lassign [centre_of $sink_terms] x1 y1
  set driver [driver_of $source_net]
  if {$driver eq "" || $at_sinks} {
    lassign [list $x1 $y1] x0 y0
  } else {
    lassign [[$driver getInst] getLocation] x0 y0
  }

  set net [odb::dbNet_create $block clk_${domain}_tree]
  foreach term $sink_terms {
    $term disconnect
    $term connect $net
  }
  dict set tree_net $domain $net
  dict set chain_from $domain [list $source_net $x0 $y0 $x1 $y1]
  dict set chain_of $domain {}
  resize_chain $domain $pairs
}

# The chain is rebuilt whole at each length, with its cells spread evenly
# along its line.
proc resize_chain {domain pairs} {
  global block chain_cell tree_net chain_of chain_from
  foreach inst [dict get $chain_of $domain] {
    set out [output_net $inst]
    odb::dbInst_destroy $inst
    if {$out ne "NULL" && $out ne [dict get $tree_net $domain]} { odb::dbNet_destroy $out }
  }
  lassign [dict get $chain_from $domain] net x0 y0 x1 y1
  set cells {}
  set count [expr {2 * $pairs}]
  for {set i 0} {$i < $count} {incr i} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $chain_cell] clk_${domain}_delay_$i]
    set share [expr {($i + 1.0) / $count}]
    place_at $inst [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]
    [$inst findITerm A] connect $net
    if {$i == $count - 1} {
      set net [dict get $tree_net $domain]
    } else {
      set net [odb::dbNet_create $block clk_${domain}_delay_${i}_out]
    }
    [$inst findITerm Y] connect $net
    lappend cells $inst
  }
  dict set chain_of $domain $cells
}

foreach domain {sys cfg ing} {
  set source [output_net [dict get $root_of $domain]]
  build_chain $domain $source [loads_of $source] 1
}
foreach domain {strip wide} {
  set source [output_net [dict get $root_of $domain]]
  set flops [lmap term [loads_of $source] {
    set inst [$term getInst]
    expr {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] && [string match u_clock_reset.* [$inst getName]] ? [continue] : $term}
  }]
  build_chain $domain $source $flops 1
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# Register clock gates
# Where the level gates registers, the net behind each gate gets a tree of
# its own, balanced with the rest, since a net left off the list gets none.
set gated_nets {}
set clock_gates {}
if {[info exists ::env(FLOW_CLOCK_GATES)] && $::env(FLOW_CLOCK_GATES) ne ""} {
  foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
    if {[string match u_clock_reset.* [$inst getName]]} continue
    lappend clock_gates $inst
    lappend gated_nets [[$inst findITerm GCLK] getNet]
  }
  puts "cts: [llength $gated_nets] gated nets"
}

proc is_register_gate {inst} {
  global clock_gates
  expr {$inst in $clock_gates}
}

# The make include adds the tool's own bound on skew (FLOW_CTS_ARGS).
estimate_parasitics -placement
set tool_args [expr {[info exists ::env(FLOW_CTS_ARGS)] ? $::env(FLOW_CTS_ARGS) : ""}]
if {[llength $gated_nets]} {
  clock_tree_synthesis -clk_nets [lmap net $gated_nets { $net getName }] -sink_clustering_size $cluster_size {*}$tool_args
}
clock_tree_synthesis -clk_nets [lmap net [dict values $tree_net] { $net getName }] \
  -sink_clustering_size $cluster_size {*}$tool_args

# Leaf nets drive registers or SRAMs, the others only the tree's buffers.
proc leaf_nets {net} {
  set leaves {}
  set registers 0
  foreach term [loads_of $net] {
    set inst [$term getInst]
    if {[is_repeater $inst] && [output_net $inst] ne "NULL"} {
      lappend leaves {*}[leaf_nets [output_net $inst]]
    } else {
      incr registers
    }
  }
  if {$registers} { lappend leaves $net }
  return $leaves
}

# Each SRAM clock pin joins the leaf net of its tree whose driver stands
# nearest to it and has room under the fanout limit, so that the pin is
# clocked with the flops around it. The leaves are built one short of that
# limit for this.
foreach entry $macro_clocks {
  lassign $entry term domain
  lassign [centre_of [list $term]] x y
  set best ""
  foreach leaf [leaf_nets [dict get $tree_net $domain]] {
    if {[llength [loads_of $leaf]] >= $fanout_limit} continue
    lassign [[[driver_of $leaf] getInst] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "cts: no leaf with room for [[$term getInst] getName]/[[$term getMTerm] getName]" }
  $term connect $best

  # A grade may give each leaf that takes an SRAM clock pin a stronger
  # driver (FLOW_MACRO_LEAF_DRIVE), since the pin can lie hundreds of um
  # from the leaf's flops and its slew then nears the limit.
  if {[info exists ::env(FLOW_MACRO_LEAF_DRIVE)] && $::env(FLOW_MACRO_LEAF_DRIVE) ne ""} {
    set leaf_driver [[driver_of $best] getInst]
    set present [[$leaf_driver getMaster] getName]
    regexp {_([0-9]+)$} $present -> drive
    if {$drive < $::env(FLOW_MACRO_LEAF_DRIVE)} {
      regsub {_[0-9]+$} $present _$::env(FLOW_MACRO_LEAF_DRIVE) stronger
      set master [[ord::get_db] findMaster $stronger]
      if {$master eq "NULL"} { error "cts: no cell $stronger for the leaf [$best getName]" }
      $leaf_driver swapMaster $master
      puts "cts: [$leaf_driver getName] becomes $stronger"
    }
  }
  puts [format "cts: %s/%s on %s, %.0f um from its driver" [[$term getInst] getName] \
    [[$term getMTerm] getName] [$best getName] [expr {$best_distance / $to_dbu}]]
}

# ----------------------------------------------------------------------------
# Chain lengths
# ----------------------------------------------------------------------------

# Each chain grows or shrinks by whole pairs, placed legally each time,
# until the mean arrival at its sinks lies within half a pair of its aim.
# The aim is a script, since it can follow other chains.
set ::clock_tree_built 1
read_sdc $mode_sdc

# Registers behind a clock gate count with the rest of their domain.
proc sink_pins {domain} {
  global tree_net
  set pins {}
  set nets [list [dict get $tree_net $domain]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach leaf [leaf_nets $net] {
      foreach term [loads_of $leaf] {
        set inst [$term getInst]
        if {[is_register_gate $inst]} {
          lappend nets [output_net $inst]
        } elseif {![is_repeater $inst]} {
          lappend pins [sta_pin $term]
        }
      }
    }
  }
  return $pins
}

proc root_arrival {domain clock} {
  global root_of
  lindex [arrival_figures $clock [get_pins [[dict get $root_of $domain] getName]/X]] 0
}

proc size_chain {chain clock pins aim} {
  global chain_of
  set pairs [expr {[llength [dict get $chain_of $chain]] / 2}]
  for {set round 0} {$round < 8} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    lassign [arrival_figures $clock $pins] mean spread
    set cells [dict get $chain_of $chain]
    set ends [list [get_pins [[lindex $cells 0] getName]/A] [get_pins [[lindex $cells end] getName]/Y]]
    set pair_delay [expr {[lindex [arrival_figures $clock $ends] 1] / $pairs}]
    set target [uplevel #0 $aim]
    puts [format "cts: %-9s %2d pairs of %.3f ns, mean %.3f ns, spread %.3f ns, aim %.3f ns" \
      $chain $pairs $pair_delay $mean $spread $target]
    set change [expr {round(($target - $mean) / $pair_delay)}]
    # A single pair drives the whole tree and reads slower than the pairs
    # that follow it, so a chain of one pair still short of its aim by more
    # than the insertion margin grows by at least a pair.
    if {$pairs == 1 && $change == 0 && $target - $mean > 0.1} { set change 1 }
    if {$change == 0 || $pairs + $change < 1} break
    incr pairs $change
    resize_chain $chain $pairs
  }
  return $mean
}

# Function: sys_clk and cfg_clk to their targets, ing_clk to its own, and
# the mux's flops to the delay from the ing_clk root mux to its sinks.
set ing_mean [size_chain ing ing_clk [sink_pins ing] {set insertion_target(ing)}]
set ing_delay [expr {$ing_mean - [root_arrival ing ing_clk]}]
foreach domain {sys cfg} {
  size_chain $domain $domain_clock($domain) [sink_pins $domain] [list set insertion_target($domain)]
}
foreach domain {strip wide} {
  size_chain $domain $domain_clock($domain) [sink_pins $domain] \
    [list expr "\[root_arrival $domain $domain_clock($domain)\] + $ing_delay"]
}

# Shift: scan_clk reaches the roots at the notch later than those on the
# north edge. Each root that the latest domain leads by more than the
# tolerance (half a pair) gets a branch chain on its scan_clk input alone, which function does not
# see, so that every domain ends at the latest one's mean. These chains
# stand beside their root mux, off the long scan_clk wire.
# The shift constraints are read over the functional ones. Their case
# analysis turns every root mux to scan_clk, which is all that is measured.
read_sdc $sdc_dir/shift.sdc
set shift_mean {}
foreach domain {sys cfg ing strip wide} {
  dict set shift_mean $domain [lindex [arrival_figures scan_clk [sink_pins $domain]] 0]
  puts [format "cts: %-9s %.3f ns in shift" $domain [dict get $shift_mean $domain]]
}
set shift_aim [tcl::mathfunc::max {*}[dict values $shift_mean]]
foreach domain {sys cfg ing strip wide} {
  if {$shift_aim - [dict get $shift_mean $domain] < $shift_tolerance} continue
  set root [dict get $root_of $domain]
  set scan_input [$root findITerm A1]
  set held [$root isDoNotTouch]
  $root setDoNotTouch 0
  build_chain ${domain}_scan [$scan_input getNet] [list $scan_input] 1 1
  $root setDoNotTouch $held
  size_chain ${domain}_scan scan_clk [sink_pins $domain] [list set shift_aim]
}

foreach cells [dict values $chain_of] {
  set_dont_touch [lmap inst $cells { get_cells [$inst getName] }]
}

write_db  $out_dir/4_1_cts.odb
write_def $out_dir/4_1_cts.def
