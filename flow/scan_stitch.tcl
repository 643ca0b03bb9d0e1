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

# Where a level asks for it (FLOW_CHAIN_ENDS=1), each chain begins and ends
# on a sys_clk flop beside its scan port, so that no port path meets a
# sample clock. Those flops are taken out of the walk before it is cut.
set chain_ends [expr {[info exists ::env(FLOW_CHAIN_ENDS)] && $::env(FLOW_CHAIN_ENDS) eq "1"}]
set heads {}
set tails {}
if {$chain_ends} {
  set free [lmap inst [dict get $flops sys] {
    expr {[dict exists $second_of $inst] || $inst in $second_stages || [string match spare_* [$inst getName]] ? [continue] : $inst}
  }]
  foreach kind {in out} {
    for {set chain 0} {$chain < $chain_count} {incr chain} {
      lassign [pin_location [$block findBTerm "scan_${kind}\[$chain\]"]] px py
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
  dict set flops sys [lmap inst [dict get $flops sys] { expr {$inst in $heads || $inst in $tails ? [continue] : $inst} }]
}

# No domain starts on a synchroniser, so that a first stage never takes its
# scan data from another clock or from a port.
set order {}
foreach domain $domain_order {
  set walk [serpentine [dict get $flops $domain] [expr {round($band_height * $to_dbu)}]]
  foreach inst $walk {
    if {![dict exists $second_of $inst] && $inst ni $second_stages} {
      set walk [linsert [lsearch -all -inline -not -exact $walk $inst] 0 $inst]
      break
    }
  }
  foreach inst $walk {
    if {$inst in $second_stages} continue
    lappend order [list $inst $domain]
    if {[dict exists $second_of $inst]} { lappend order [list [dict get $second_of $inst] $domain] }
  }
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

# Steps between clocks that the functional constraints bound. sys_clk and
# cfg_clk are related and timed as one.
set bounded {{strip wide} {wide strip} {sys strip} {strip sys} {wide sys} {sys ing} {ing sys} {ing cfg} {sys cfg} {cfg sys}}
if {$chain_ends} {
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set body [lindex $chains $chain]
    set first [lindex $body 0 1]
    set last  [lindex $body end 1]
    if {$first ne "sys" && [list sys $first] ni $bounded} { error "scan stitch: chain $chain would step from sys_clk to $first unbounded" }
    if {$last ne "sys" && [list $last sys] ni $bounded} { error "scan stitch: chain $chain would step from $last to sys_clk unbounded" }
    lset chains $chain [list [list [lindex $heads $chain] sys] {*}$body [list [lindex $tails $chain] sys]]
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
if {$chain_ends} { puts "scan stitch: chain ends [lmap inst [concat $heads $tails] { $inst getName }]" }
