# ============================================================================
# scan_stitch.tcl    Eight scan chains stitched by location
# ============================================================================

set chain_count   8
set band_height   40.0
set domain_order  {strip wide sys ing cfg}
set lockup_cell   sg13g2_dllrq_1
set tie_cell      sg13g2_tiehi
set port_buffer   sg13g2_buf_4

set block  [ord::get_db_block]
set to_dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return ""
}

proc loads_of {net} {
  lmap term [$net getITerms] { expr {[$term isOutputSignal] ? [continue] : $term} }
}

proc new_cell {master name location} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc pin_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [$box xMin] [$box yMin]
}

# ----------------------------------------------------------------------------
# Clock roots
# ----------------------------------------------------------------------------

# The roots are the shift-mode muxes, found as the loads of scan_clk behind
# its port buffer. Each carries its domain's name from the RTL.
set root_domain {}
set pending [list [[$block findBTerm scan_clk] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach term [loads_of $net] {
    set inst [$term getInst]
    if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm X] getNet]
    } elseif {[regexp {u_(\w+)_root} [$inst getName] -> domain]} {
      dict set root_domain [$inst getName] $domain
    }
  }
}
if {[lsort [dict values $root_domain]] ne [lsort $domain_order]} {
  error "scan stitch: clock roots [dict values $root_domain] are not $domain_order"
}

# A register's domain is the root behind its clock pin, through buffers,
# and through clock gates where the level has them.
set through_gates [expr {[info exists ::env(FLOW_CLOCK_GATES)] && $::env(FLOW_CLOCK_GATES) ne ""}]

proc domain_of {inst} {
  global root_domain through_gates
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[dict exists $root_domain [$cell getName]]} { return [dict get $root_domain [$cell getName]] }
    if {$through_gates && [string match sg13g2_slgcp_* $master]} {
      set net [[$cell findITerm CLK] getNet]
      continue
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} break
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

# ----------------------------------------------------------------------------
# Scan flops and synchroniser stages
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  set domain [domain_of $inst]
  if {$domain eq ""} { error "scan stitch: no clock root behind [$inst getName]" }
  dict lappend flops $domain $inst
}

# The first stage of a synchroniser (the register named stage in ctm_sync
# and ctm_reset_sync) may feed its second stage and nothing else. The
# second stage therefore follows it in its chain, and no chain ends on it.
set second_of {}
foreach inst [$block getInsts] {
  if {![regexp {\.stage(\\\[\d+\\\])?\$} [$inst getName]]} continue
  set loads [loads_of [[$inst findITerm Q] getNet]]
  set load [lindex $loads 0]
  if {[llength $loads] != 1 || [[$load getMTerm] getName] ne "D"} {
    error "scan stitch: synchroniser stage [$inst getName] feeds more than its second stage"
  }
  dict set second_of $inst [$load getInst]
}
set second_stages [dict values $second_of]

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Each domain is walked in rows of bands, east and west in turn. The domains
# follow one another in an order whose every step from one clock to the next
# is a crossing that the functional constraints already bound.
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Each domain's walk, with no domain starting on a synchroniser, so that a
# first stage never takes its scan data from another clock or from a port.
# A synchroniser's two stages stay one unit.
proc units_of {walk} {
  global second_of second_stages
  foreach inst $walk {
    if {![dict exists $second_of $inst] && $inst ni $second_stages} {
      set walk [linsert [lsearch -all -inline -not -exact $walk $inst] 0 $inst]
      break
    }
  }
  set units {}
  foreach inst $walk {
    if {$inst in $second_stages} continue
    lappend units [expr {[dict exists $second_of $inst] ? [list $inst [dict get $second_of $inst]] : [list $inst]}]
  }
  return $units
}

proc entries_of {units domain} {
  set entries {}
  foreach unit $units {
    foreach inst $unit { lappend entries [list $inst $domain] }
  }
  return $entries
}

# Steps between clocks that the functional constraints bound. sys_clk and
# cfg_clk are related and timed as one.
set bounded {{strip wide} {wide strip} {sys strip} {strip sys} {wide sys} {sys ing} {ing sys} {ing cfg} {sys cfg} {cfg sys}}
set band [expr {round($band_height * $to_dbu)}]

# Where a level asks for it (FLOW_CHAIN_ENDS=1), each chain begins and ends
# on a sys_clk flop beside its scan ports, so that no port path meets a
# sample clock. The sys_clk flops are then cut into eight sectors around the
# ports, each walked out and back, so that both ends of a chain's walk lie
# near its ports. The other domains join the chain whose walk passes
# nearest, each as one block.
set chain_ends [expr {[info exists ::env(FLOW_CHAIN_ENDS)] && $::env(FLOW_CHAIN_ENDS) eq "1"}]

if {!$chain_ends} {
  set order {}
  foreach domain $domain_order {
    lappend order {*}[entries_of [units_of [serpentine [dict get $flops $domain] $band]] $domain]
  }

  # Equal lengths, with a cut moved on by one where it would part a
  # synchroniser's stages.
  set chains {}
  set start 0
  set total [llength $order]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [expr {($chain + 1) * $total / $chain_count}]
    while {$end < $total && [lindex $order $end 0] in $second_stages} { incr end }
    lappend chains [lrange $order $start [expr {$end - 1}]]
    set start $end
  }
} else {
  # Chain ends, the sys_clk flops nearest each scan port
  set free [lmap inst [dict get $flops sys] {
    expr {[dict exists $second_of $inst] || $inst in $second_stages || [string match spare_* [$inst getName]] ? [continue] : $inst}
  }]
  set heads {}
  set tails {}
  set port_x 0.0
  set port_y 0.0
  foreach kind {in out} {
    for {set chain 0} {$chain < $chain_count} {incr chain} {
      lassign [pin_location [$block findBTerm "scan_${kind}\[$chain\]"]] px py
      set port_x [expr {$port_x + $px / (2.0 * $chain_count)}]
      set port_y [expr {$port_y + $py / (2.0 * $chain_count)}]
      set best ""
      set best_distance Inf
      foreach inst $free {
        lassign [$inst getLocation] x y
        set distance [expr {hypot($x - $px, $y - $py)}]
        if {$distance < $best_distance} { set best_distance $distance; set best $inst }
      }
      set free [lsearch -all -inline -not -exact $free $best]
      if {$kind eq "in"} { lappend heads $best } else { lappend tails $best }
    }
  }
  set sys_flops [lmap inst [dict get $flops sys] { expr {$inst in $heads || $inst in $tails ? [continue] : $inst} }]

  # sys_clk units by angle around the ports
  proc polar {inst} {
    global port_x port_y
    lassign [$inst getLocation] x y
    list [expr {atan2($y - $port_y, $x - $port_x)}] [expr {hypot($x - $port_x, $y - $port_y)}]
  }
  set keyed {}
  foreach unit [units_of $sys_flops] {
    lappend keyed [list {*}[polar [lindex $unit 0]] $unit]
  }
  set keyed [lsort -real -index 0 $keyed]

  # Blocks of the other domains, each with its centre's angle
  set blocks {}
  foreach group {{strip wide} ing cfg} {
    set entries {}
    foreach domain $group {
      lappend entries {*}[entries_of [units_of [serpentine [dict get $flops $domain] $band]] $domain]
    }
    set sx 0.0
    set sy 0.0
    foreach entry $entries {
      lassign [[lindex $entry 0] getLocation] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set cx [expr {$sx / [llength $entries]}]
    set cy [expr {$sy / [llength $entries]}]
    lappend blocks [list [expr {atan2($cy - $port_y, $cx - $port_x)}] $entries]
  }

  # Chain lengths, and the sectors' sizes once each block's chain is known.
  # A block joins the sector whose angles hold its centre.
  set total [expr {[llength $heads] + [llength $tails] + [llength $sys_flops]}]
  foreach block_entry $blocks { incr total [llength [lindex $block_entry 1]] }
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [expr {($chain + 1) * $total / $chain_count - $chain * $total / $chain_count}]
  }
  set block_chain [lrepeat [llength $blocks] -1]
  for {set round 0} {$round < 4} {incr round} {
    set sizes {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
      set size [expr {[lindex $lengths $chain] - 2}]
      foreach block_entry $blocks owner $block_chain {
        if {$owner == $chain} { incr size -[llength [lindex $block_entry 1]] }
      }
      lappend sizes $size
    }
    set sectors {}
    set index 0
    set placed 0
    set wanted 0
    foreach size $sizes {
      incr wanted $size
      set sector {}
      while {$index < [llength $keyed] && ($placed < $wanted || [llength $sectors] == $chain_count - 1)} {
        # A synchroniser's two stages would overshoot by one: the next
        # single flop is taken first.
        if {$wanted - $placed == 1 && [llength [lindex $keyed $index 2]] == 2} {
          for {set next [expr {$index + 1}]} {$next < [llength $keyed]} {incr next} {
            if {[llength [lindex $keyed $next 2]] == 1} {
              set single [lindex $keyed $next]
              set keyed [linsert [lreplace $keyed $next $next] $index $single]
              break
            }
          }
        }
        lappend sector [lindex $keyed $index]
        incr placed [llength [lindex $keyed $index 2]]
        incr index
      }
      lappend sectors $sector
    }
    set owners {}
    foreach block_entry $blocks {
      set angle [lindex $block_entry 0]
      set owner [expr {$chain_count - 1}]
      for {set chain 0} {$chain < $chain_count - 1} {incr chain} {
        set sector [lindex $sectors $chain]
        if {[llength $sector] && $angle <= [lindex $sector end 0]} { set owner $chain; break }
      }
      lappend owners $owner
    }
    if {$owners eq $block_chain} break
    set block_chain $owners
  }

  # Each sector walked out along its first half of angles and back along the
  # second, ring by ring, each ring in alternate directions
  proc rings {units outward} {
    global band
    set keyed {}
    foreach unit $units {
      lassign $unit angle distance members
      set ring [expr {int($distance / $band)}]
      lappend keyed [list $ring [expr {$ring % 2 ? -$angle : $angle}] $members]
    }
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer -index 0 {*}[expr {$outward ? "" : "-decreasing"}] $keyed]
    lmap entry $keyed { lindex $entry 2 }
  }

  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set sector [lindex $sectors $chain]
    set half [expr {[llength $sector] / 2}]
    set walk [concat [rings [lrange $sector 0 [expr {$half - 1}]] 1] [rings [lrange $sector $half end] 0]]
    set body [entries_of $walk sys]

    # Blocks go in where they lengthen the walk least, and never ahead of a
    # synchroniser's first stage.
    foreach block_entry $blocks owner $block_chain {
      if {$owner != $chain} continue
      set entries [lindex $block_entry 1]
      lassign [[lindex $entries 0 0] getLocation] fx fy
      lassign [[lindex $entries end 0] getLocation] lx ly
      set best [llength $body]
      set best_cost Inf
      for {set i 1} {$i < [llength $body]} {incr i} {
        set after [lindex $body $i 0]
        if {[lindex $body $i 1] ne "sys" || [lindex $body [expr {$i - 1}] 1] ne "sys"} continue
        if {$after in $second_stages || [dict exists $second_of $after]} continue
        lassign [[lindex $body [expr {$i - 1}] 0] getLocation] x0 y0
        lassign [$after getLocation] x1 y1
        set cost [expr {abs($x0 - $fx) + abs($y0 - $fy) + abs($lx - $x1) + abs($ly - $y1) - abs($x1 - $x0) - abs($y1 - $y0)}]
        if {$cost < $best_cost} { set best_cost $cost; set best $i }
      }
      set body [linsert $body $best {*}$entries]
    }
    lappend chains [list [list [lindex $heads $chain] sys] {*}$body [list [lindex $tails $chain] sys]]
  }

  # Every step from one clock to another must be one that the constraints
  # bound, since an unbounded one fails sign-off.
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set previous ""
    foreach entry [lindex $chains $chain] {
      set domain [lindex $entry 1]
      if {$previous ne "" && $domain ne $previous && [list $previous $domain] ni $bounded} {
        error "scan stitch: chain $chain steps from $previous to $domain unbounded"
      }
      set previous $domain
    }
  }
}

# ----------------------------------------------------------------------------
# Scan outputs
# ----------------------------------------------------------------------------

# The RTL ties every scan_out low. The tie and its buffers go, and with
# them any cell left without a load.
proc remove_unloaded {inst} {
  while {$inst ne ""} {
    set output [lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [loads_of $net]] || [llength [$net getBTerms]])} return
    set upstream ""
    set input [$inst findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} { set upstream [driver_of [$input getNet]] }
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && ![llength [$net getITerms]]} { odb::dbNet_destroy $net }
    set inst [expr {$upstream eq "" ? "" : [$upstream getInst]}]
  }
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [driver_of $port_net]
  if {$driver eq ""} continue
  set tie [$driver getInst]
  $driver disconnect
  remove_unloaded $tie
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# A chain that passes from one clock tree to another does so through a
# lockup latch, open while the launching clock is low, so that skew between
# the trees cannot break hold during shift.
set order_file [open $out_dir/scan_chains.txt w]
puts $order_file "chain\tposition\tkind\tdomain\tinstance"
set lockups {}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_buffer [new_cell $port_buffer scan_in_buffer_$chain [pin_location $in_port]]
  [$in_buffer findITerm A] connect [$in_port getNet]
  set scan_net [odb::dbNet_create $block scan_in_buffered_$chain]
  [$in_buffer findITerm X] connect $scan_net

  set position 0
  set previous ""
  foreach entry [lindex $chains $chain] {
    lassign $entry inst domain
    if {$previous ne "" && $domain ne $previous_domain} {
      set name scan_lockup_${chain}_$position
      set lockup [new_cell $lockup_cell $name [$previous getLocation]]
      set tie [new_cell $tie_cell ${name}_tie [$previous getLocation]]
      set tie_net [odb::dbNet_create $block ${name}_high]
      [$tie findITerm L_HI] connect $tie_net
      [$lockup findITerm RESET_B] connect $tie_net
      [$lockup findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$lockup findITerm D] connect $scan_net
      set scan_net [odb::dbNet_create $block ${name}_out]
      [$lockup findITerm Q] connect $scan_net
      lappend lockups $name
      puts $order_file "$chain\t$position\tlockup\t$previous_domain\t$name"
      incr position
    }
    [$inst findITerm SCD] connect $scan_net
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} { $output connect [odb::dbNet_create $block scan_[$inst getId]_q] }
    set scan_net [$output getNet]
    puts $order_file "$chain\t$position\tflop\t$domain\t[string map {\\ {}} [$inst getName]]"
    incr position
    set previous $inst
    set previous_domain $domain
  }

  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_buffer [new_cell $port_buffer scan_out_buffer_$chain [pin_location $out_port]]
  [$out_buffer findITerm A] connect $scan_net
  [$out_buffer findITerm X] connect [$out_port getNet]
}
close $order_file
global_connect

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set lengths [lmap chain $chains { llength $chain }]
puts "scan stitch: [tcl::mathop::+ {*}$lengths] flops in $chain_count chains of $lengths, [llength $lockups] lockup latches, [dict size $second_of] synchroniser stages kept in pairs"
foreach domain $domain_order { puts "scan stitch: domain $domain [llength [dict get $flops $domain]] flops" }
if {$chain_ends} {
  puts "scan stitch: chain ends [lmap inst [concat $heads $tails] { $inst getName }]"
  foreach block_entry $blocks owner $block_chain {
    puts "scan stitch: [lsort -unique [lmap entry [lindex $block_entry 1] { lindex $entry 1 }]] in chain $owner"
  }
}
