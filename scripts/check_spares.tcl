# ============================================================================
# check_spares.tcl    Spare cell clusters of a placed or routed layout
# ============================================================================

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set fifo_macro   RM_IHPSG13_2P_1024x32_c2_bm_bist
set egress_macro RM_IHPSG13_1P_512x64_c2_bm_bist

set counts [dict create PASS 0 FAIL 0]
proc verdict {kind name detail} {
  global counts
  dict incr counts $kind
  puts "$kind $name: $detail"
}

proc finish {} {
  global counts
  puts "spares: [dict get $counts PASS] passed, [dict get $counts FAIL] failed"
  exit [expr {[dict get $counts FAIL] ? 1 : 0}]
}

# A count of faults and the first few of them
proc faults {items} {
  set count [llength $items]
  return "$count fault[expr {$count == 1 ? "" : "s"}], such as [join [lrange $items 0 2] {, }]"
}

# ----------------------------------------------------------------------------
# Mix
# ----------------------------------------------------------------------------

set mix_path [expr {[info exists ::env(SPARE_MIX)] ? $::env(SPARE_MIX) : "sp125/spares.txt"}]
set rule {}
set mix {}
set unread {}
if {![file readable $mix_path]} {
  lappend unread "the file cannot be read"
} else {
  set channel [open $mix_path]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} continue
    if {[regexp {^(near|near_share|far|tie_loads|plan)\s+([0-9.]+)$} $line -> key value] && [string is double $value]} {
      dict set rule $key $value
      continue
    }
    # The tie column is low, high, open, spare or a list of PIN=low|high.
    set tie {}
    if {[regexp {^(sg13g2_\w+)\s+(\d+)\s+(.+)$} $line -> cell count spec]} {
      if {$spec eq "spare" && $cell ni {sg13g2_tielo sg13g2_tiehi}} {
        set tie {}
      } elseif {$spec in {low high open spare}} {
        set tie [list * $spec]
      } else {
        foreach field $spec {
          if {![regexp {^(\w+)=(low|high)$} $field -> pin level]} { set tie {}; break }
          dict set tie $pin $level
        }
      }
    }
    if {![llength $tie] || $count == 0} {
      lappend unread "line $number '$line'"
      continue
    }
    lappend mix [list $cell $count $tie]
  }
  close $channel
  foreach key {near near_share far tie_loads} {
    if {![dict exists $rule $key]} { lappend unread "no $key" }
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro [list $fifo_macro $egress_macro] {
  set view $platform/lef/$macro.lef
  if {![file exists $view]} { set view $kit/sg13g2_sram/lef/$macro.lef }
  read_lef $view
}

set db [ord::get_db]
foreach entry $mix {
  lassign $entry cell count tie
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    lappend unread "no cell $cell in the library"
    continue
  }
  foreach pin [dict keys $tie] {
    if {$pin ne "*" && [$master findMTerm $pin] eq "NULL"} { lappend unread "$cell has no pin $pin" }
  }
}
if {[llength $unread]} {
  verdict FAIL mix "$mix_path: [join [lrange $unread 0 2] {, }]"
} else {
  verdict PASS mix "[llength $mix] cell types from $mix_path, near [dict get $rule near] um for [dict get $rule near_share] of the logic, far [dict get $rule far] um, at most [dict get $rule tie_loads] loads a tie"
}

if {![info exists ::env(CHECK_DEF)] || ![file readable $::env(CHECK_DEF)]} {
  verdict FAIL layout "no readable DEF in CHECK_DEF"
  finish
}
if {[llength $unread]} finish
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------

# The mix gives each cell type's tied pins and their level. Pins that the
# mix leaves out are the scan flop's clock, scan data and scan enable.
set tie_loads [expr {int([dict get $rule tie_loads])}]
set tied_pins {}
set registers_in_mix {}
set spare_ties [dict create low 0 high 0]
set tied_count [dict create low 0 high 0]
foreach entry $mix {
  lassign $entry cell count tie
  set master [$db findMaster $cell]
  if {[$master findMTerm SCD] ne "NULL"} { lappend registers_in_mix $cell }
  if {[dict exists $tie *] && [dict get $tie *] eq "spare"} {
    dict incr spare_ties [expr {$cell eq "sg13g2_tiehi" ? "high" : "low"}] $count
    continue
  }
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
    set pin [$mterm getName]
    if {[dict exists $tie $pin]} {
      dict set pins $pin [dict get $tie $pin]
    } elseif {[dict exists $tie *]} {
      dict set pins $pin [dict get $tie *]
    }
  }
  dict set tied_pins $cell $pins
  foreach level [dict values $pins] {
    if {$level ne "open"} { dict incr tied_count $level $count }
  }
}

# Tie cells a cluster needs: those for its tied inputs and its spare ties.
set tie_cell_of [dict create low sg13g2_tielo high sg13g2_tiehi]
set ties_needed {}
foreach level {low high} {
  dict set ties_needed [dict get $tie_cell_of $level] \
    [expr {([dict get $tied_count $level] + $tie_loads - 1) / $tie_loads + [dict get $spare_ties $level]}]
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

set spares {}
set unnamed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp {^spare_(\d+)_(\w+)_(\d+)$} $name -> cluster cell n]} {
    lappend unnamed $name
    continue
  }
  lappend spares [list [scan $cluster %d] $name $inst sg13g2_$cell [scan $n %d]]
}
set spares [lsort -integer -index 0 [lsort -dictionary -index 1 $spares]]
if {![llength $spares]} {
  verdict FAIL spare-cells "no instance named spare_<cluster>_<cell>_<n> in $::env(CHECK_DEF)"
  finish
}

set kind_of {}
foreach entry $spares {
  lassign $entry cluster name inst cell
  if {$cell in {sg13g2_tielo sg13g2_tiehi}} {
    dict set kind_of $name tie
  } elseif {$cell in $registers_in_mix} {
    dict set kind_of $name register
  } elseif {[dict exists $tied_pins $cell] && "open" in [dict values [dict get $tied_pins $cell]]} {
    dict set kind_of $name diode
  } else {
    dict set kind_of $name gate
  }
}

proc spares_of {kind} {
  global spares kind_of
  lmap entry $spares { expr {[dict get $kind_of [lindex $entry 1]] eq $kind ? $entry : [continue]} }
}

# ----------------------------------------------------------------------------
# Fault moves
# ----------------------------------------------------------------------------

proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} [[$inst getMaster] getName]
}

proc output_of {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return NULL
}

set move [expr {[info exists ::env(CHECK_MOVE)] ? $::env(CHECK_MOVE) : ""}]
if {$move ni {"" floating_input resized_register loaded_output}} {
  verdict FAIL move "unknown CHECK_MOVE $move"
  finish
}

if {$move eq "floating_input"} {
  lassign [lindex [spares_of gate] 0] cluster name inst cell
  set pin [lindex [dict keys [dict get $tied_pins $cell]] 0]
  [$inst findITerm $pin] disconnect
  puts "disconnected $name/$pin from its tie"
}

if {$move eq "resized_register"} {
  lassign [lindex [spares_of register] 0] cluster name inst cell
  $inst swapMaster [$db findMaster sg13g2_sdfrbpq_2]
  puts "resized $name to sg13g2_sdfrbpq_2"
}

# The logic input is taken from the combinational cell nearest the spare,
# so that no clock, scan or tie net is touched.
if {$move eq "loaded_output"} {
  lassign [lindex [spares_of gate] 0] cluster name inst cell
  lassign [$inst getLocation] spare_x spare_y
  set nearest ""
  set nearest_distance Inf
  foreach other [$block getInsts] {
    set master [$other getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(spare_|u_clock_reset\.)} [$other getName]]} continue
    if {[is_repeater $other] || [$master findMTerm CLK] ne "NULL" || [$master findMTerm A] eq "NULL"} continue
    if {[regexp {^sg13g2_(tie|slgcp|dl|sdf|df)} [$master getName]]} continue
    lassign [$other getLocation] x y
    set distance [expr {hypot($x - $spare_x, $y - $spare_y)}]
    if {$distance < $nearest_distance} {
      set nearest $other
      set nearest_distance $distance
    }
  }
  set output [output_of $inst]
  if {[$output getNet] eq "NULL"} { $output connect [odb::dbNet_create $block ${name}_loaded] }
  set input [$nearest findITerm A]
  $input disconnect
  $input connect [$output getNet]
  puts "connected $name/[[$output getMTerm] getName] to [$nearest getName]/A"
}

# ----------------------------------------------------------------------------
# Counts by cell and cluster
# ----------------------------------------------------------------------------

set clusters [lsort -integer -unique [lmap entry $spares { lindex $entry 0 }]]
set cluster_count [llength $clusters]

set found {}
set wrong_master {}
foreach entry $spares {
  lassign $entry cluster name inst cell
  dict lappend found $cell $name
  if {[dict get $kind_of $name] ne "register" && [[$inst getMaster] getName] ne $cell} {
    lappend wrong_master "$name is [[$inst getMaster] getName]"
  }
}

set count_faults {}
foreach entry $mix {
  lassign $entry cell count tie
  if {$cell in {sg13g2_tielo sg13g2_tiehi}} continue
  set have [expr {[dict exists $found $cell] ? [llength [dict get $found $cell]] : 0}]
  set want [expr {$cluster_count * $count}]
  puts [format "  %-22s %5d of %d clusters x %d" $cell $have $cluster_count $count]
  if {$have != $want} { lappend count_faults "$have $cell for $want" }
}
dict for {cell count} $ties_needed {
  set have [expr {[dict exists $found $cell] ? [llength [dict get $found $cell]] : 0}]
  puts [format "  %-22s %5d of at least %d clusters x %d" $cell $have $cluster_count $count]
  if {$have < $cluster_count * $count} { lappend count_faults "$have $cell for at least [expr {$cluster_count * $count}]" }
}
dict for {cell names} $found {
  if {![dict exists $tied_pins $cell] && ![dict exists $ties_needed $cell]} { lappend count_faults "[llength $names] $cell outside the mix" }
}
set count_faults [concat $count_faults $wrong_master [lmap name $unnamed { expr {"$name does not parse"} }]]
if {[llength $count_faults]} {
  verdict FAIL spare-cells "[faults $count_faults]"
} else {
  verdict PASS spare-cells "[llength $spares] spares in $cluster_count clusters, each type at its mix count, every gate and tie on its named cell"
}

# A cluster is whole when it holds every cell of the mix under its name and
# as many tie cells as its inputs and spare ties need.
set members {}
foreach entry $spares {
  lassign $entry cluster name inst cell n
  dict lappend members $cluster $inst
  dict set present $cluster,$cell,$n 1
  dict incr per_cluster $cluster,$cell
}
set whole {}
set partial {}
foreach cluster $clusters {
  set missing {}
  foreach entry $mix {
    lassign $entry cell count tie
    if {$cell in {sg13g2_tielo sg13g2_tiehi}} continue
    for {set n 0} {$n < $count} {incr n} {
      if {![dict exists $present $cluster,$cell,$n]} { lappend missing [string range $cell 7 end]_$n }
    }
  }
  dict for {cell count} $ties_needed {
    set have [expr {[dict exists $per_cluster $cluster,$cell] ? [dict get $per_cluster $cluster,$cell] : 0}]
    if {$have < $count} { lappend missing "[expr {$count - $have}] [string range $cell 7 end]" }
  }
  if {[llength $missing]} {
    lappend partial "cluster $cluster lacks [join $missing {, }]"
  } else {
    lappend whole $cluster
  }
}
if {[llength $partial]} {
  verdict FAIL clusters "$cluster_count clusters, [llength $whole] whole, [join [lrange $partial 0 2] {, }]"
} else {
  verdict PASS clusters "$cluster_count clusters ([lindex $clusters 0] to [lindex $clusters end]), every one whole"
}

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return ""
}

# Antenna diodes that the router added are no loads.
proc loads_of {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL" && ![string match spare_* [$inst getName]]} continue
    lappend loads $term
  }
  return $loads
}

proc pin_name {term} {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc level_of {term} {
  global tied_pins
  set inst [$term getInst]
  if {![regexp {^spare_\d+_(\w+)_\d+$} [$inst getName] -> cell]} { return "" }
  set pins [expr {[dict exists $tied_pins sg13g2_$cell] ? [dict get $tied_pins sg13g2_$cell] : {}}]
  set pin [[$term getMTerm] getName]
  expr {[dict exists $pins $pin] ? [dict get $pins $pin] : ""}
}

set tie_faults {}
set unloaded {}
set most 0
foreach entry [spares_of tie] {
  lassign $entry cluster name inst cell
  set level [expr {$cell eq "sg13g2_tiehi" ? "high" : "low"}]
  set net [[output_of $inst] getNet]
  set loads [expr {$net eq "NULL" ? {} : [loads_of $net]}]
  set ports [expr {$net eq "NULL" ? {} : [lmap bterm [$net getBTerms] { $bterm getName }]}]
  set most [expr {max($most, [llength $loads] + [llength $ports])}]
  if {![llength $loads] && ![llength $ports]} {
    dict lappend unloaded $cluster,$level $name
    puts "  $name: no load, a spare tie"
    continue
  }
  set shown [lmap term $loads { regsub "^spare_${cluster}_" [pin_name $term] "" }]
  puts "  $name: [llength $loads] loads, [join [concat $shown $ports] { }]"
  if {[llength $loads] + [llength $ports] > $tie_loads} { lappend tie_faults "$name drives [expr {[llength $loads] + [llength $ports]}] loads" }
  foreach port $ports { lappend tie_faults "$name drives port $port" }
  foreach term $loads {
    if {![string match spare_${cluster}_* [[$term getInst] getName]]} {
      lappend tie_faults "$name drives [pin_name $term] outside its cluster"
    } elseif {[level_of $term] ne $level} {
      lappend tie_faults "$name drives [pin_name $term], which the mix does not tie $level"
    }
  }
}
foreach cluster $clusters {
  foreach level {low high} {
    set have [expr {[dict exists $unloaded $cluster,$level] ? [llength [dict get $unloaded $cluster,$level]] : 0}]
    set want [dict get $spare_ties $level]
    if {$have < $want} { lappend tie_faults "cluster $cluster has $have of its $want spare [string range [dict get $tie_cell_of $level] 7 end] without a load" }
  }
}
if {[llength $tie_faults]} {
  verdict FAIL tie-loads "[faults $tie_faults]"
} else {
  verdict PASS tie-loads "[llength [spares_of tie]] tie cells with at most $most loads (limit $tie_loads), each on spare inputs of its own cluster, and every cluster's spare ties without a load"
}

# ----------------------------------------------------------------------------
# Spare inputs
# ----------------------------------------------------------------------------

# Every tied input takes the tie of its level in its own cluster. A diode's
# pin stays open until a change uses it.
set input_faults {}
set tied 0
foreach entry $spares {
  lassign $entry cluster name inst cell
  if {[dict get $kind_of $name] eq "tie"} continue
  if {![dict exists $tied_pins $cell]} continue
  dict for {pin level} [dict get $tied_pins $cell] {
    set term [$inst findITerm $pin]
    set net [$term getNet]
    if {$level eq "open"} {
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        lappend input_faults "$name/$pin is on [$net getName], not open"
      }
      continue
    }
    incr tied
    if {$net eq "NULL"} {
      lappend input_faults "$name/$pin floats"
      continue
    }
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      lappend input_faults "$name/$pin is on the rail [$net getName]"
      continue
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      set ports [lmap bterm [$net getBTerms] { $bterm getName }]
      lappend input_faults [expr {[llength $ports] ? "$name/$pin is on port [lindex $ports 0]" : "$name/$pin floats on [$net getName]"}]
      continue
    }
    set source [[$driver getInst] getName]
    if {![regexp {^spare_(\d+)_(tielo|tiehi)_\d+$} $source -> source_cluster tie]} {
      lappend input_faults "$name/$pin is on the logic net [$net getName], driven by $source"
    } elseif {$source_cluster != $cluster} {
      lappend input_faults "$name/$pin is tied by $source of another cluster"
    } elseif {$tie ne [string range [dict get $tie_cell_of $level] 7 end]} {
      lappend input_faults "$name/$pin is on $source, and the mix ties it $level"
    }
  }
}
if {[llength $input_faults]} {
  verdict FAIL spare-inputs "[faults $input_faults]"
} else {
  verdict PASS spare-inputs "$tied tied inputs each on a tie of its level in its own cluster, [llength [spares_of diode]] diodes open"
}

# ----------------------------------------------------------------------------
# Spare gate outputs
# ----------------------------------------------------------------------------

set output_faults {}
foreach entry [spares_of gate] {
  lassign $entry cluster name inst cell
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    set net [$term getNet]
    foreach load [loads_of $net] { lappend output_faults "$name/[[$term getMTerm] getName] drives [pin_name $load]" }
    foreach bterm [$net getBTerms] { lappend output_faults "$name/[[$term getMTerm] getName] drives port [$bterm getName]" }
  }
}
if {[llength $output_faults]} {
  verdict FAIL spare-outputs "[faults $output_faults]"
} else {
  verdict PASS spare-outputs "[llength [spares_of gate]] spare gates, no output with a load"
}

# ----------------------------------------------------------------------------
# Spare registers
# ----------------------------------------------------------------------------

set register_faults {}
foreach entry [spares_of register] {
  lassign $entry cluster name inst cell
  set master [[$inst getMaster] getName]
  if {$master ne $cell} { lappend register_faults "$name is $master, not the mix's $cell" }
}
if {[llength $register_faults]} {
  verdict FAIL spare-registers "[faults $register_faults]"
} else {
  verdict PASS spare-registers "[llength [spares_of register]] spare registers, each the mix's [join $registers_in_mix {, }]"
}

# The roots are found as the scan stitch finds them: the shift-mode muxes
# behind scan_clk's port buffer, each named for its domain. After the tree
# step, scan_clk reaches the sys_clk and cfg_clk roots through delay chains
# of inverters as well.
set root_domain {}
set scan_clock [$block findBTerm scan_clk]
set pending [expr {$scan_clock eq "NULL" ? {} : [list [$scan_clock getNet]]}]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach term [loads_of $net] {
    set inst [$term getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] && [[output_of $inst] getNet] ne "NULL"} {
      lappend pending [[output_of $inst] getNet]
    } elseif {[regexp {u_(\w+)_root} [$inst getName] -> domain]} {
      dict set root_domain [$inst getName] $domain
    }
  }
}

# The root behind a clock pin through the tree's buffers and inverters, the
# clock gates passed on the way, and any cell of the clock and reset unit
# other than the root.
proc clock_trace {term} {
  global root_domain
  set gates {}
  set unit {}
  set net [$term getNet]
  for {set step 0} {$step < 500 && $net ne "NULL"} {incr step} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set name [$inst getName]
    if {[dict exists $root_domain $name]} { return [list [dict get $root_domain $name] $gates $unit] }
    if {[string match u_clock_reset.* $name]} { lappend unit $name }
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      lappend gates $name
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  list "" $gates $unit
}

set clock_faults {}
set by_domain {}
set domain_of {}
if {![dict size $root_domain]} { lappend clock_faults "no clock root behind scan_clk" }
foreach entry [spares_of register] {
  lassign $entry cluster name inst cell
  lassign [clock_trace [$inst findITerm CLK]] domain gates unit
  if {$domain eq ""} {
    lappend clock_faults "$name has no clock root"
    continue
  }
  dict set domain_of $name $domain
  dict incr by_domain $domain
  if {$domain ni {sys cfg ing}} { lappend clock_faults "$name is on the $domain root" }
  if {[llength $gates]} { lappend clock_faults "$name is behind the clock gate [lindex $gates 0]" }
  if {[llength $unit]} { lappend clock_faults "$name is clocked through [lindex $unit 0] of the clock and reset unit" }
  if {[string match u_clock_reset.* $name]} { lappend clock_faults "$name lies in the clock and reset unit" }
}
set shown [join [lmap {domain count} $by_domain { expr {"$count on $domain"} }] {, }]
if {[llength $clock_faults]} {
  verdict FAIL spare-clocks "[faults $clock_faults] ($shown)"
} else {
  verdict PASS spare-clocks "every spare register on a domain tree without a gate: $shown"
}

# Scan enable through the buffered tree, with inverters counted in pairs
set enable_faults {}
foreach entry [spares_of register] {
  lassign $entry cluster name inst cell
  set net [[$inst findITerm SCE] getNet]
  set inverted 0
  set reached 0
  for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
    if {"scan_en" in [lmap bterm [$net getBTerms] { $bterm getName }]} {
      set reached 1
      break
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![is_repeater [$driver getInst]]} break
    if {[string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} { set inverted [expr {!$inverted}] }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {!$reached} {
    lappend enable_faults "$name/SCE does not reach scan_en through buffers"
  } elseif {$inverted} {
    lappend enable_faults "$name/SCE takes scan_en inverted"
  }
}
if {[llength $enable_faults]} {
  verdict FAIL spare-scan-enable "[faults $enable_faults]"
} else {
  verdict PASS spare-scan-enable "every spare register's SCE on the buffered scan_en tree"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# What a net reaches through buffers, inverters and delay cells: the input
# pins of other cells, and ports.
proc endpoints {net} {
  set found {}
  set seen {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] { lappend found [list port $bterm] }
    foreach term [loads_of $net] {
      set inst [$term getInst]
      if {[is_repeater $inst] && [[output_of $inst] getNet] ne "NULL"} {
        lappend pending [[output_of $inst] getNet]
      } else {
        lappend found [list pin $term]
      }
    }
  }
  return $found
}

proc is_scan_input {term} {
  set pin [[$term getMTerm] getName]
  expr {$pin eq "SCD" || ($pin eq "D" && [[$term getInst] findITerm GATE_N] ne "NULL")}
}

# Chains are counted from scan_in as the stitch counts them: flops and
# lockup latches, from 0.
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} { incr chain_count }
set place_in_chain {}
set chain_length {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  while {$net ne "NULL"} {
    set next ""
    foreach entry [endpoints $net] {
      lassign $entry kind object
      if {$kind eq "pin" && [is_scan_input $object]} {
        set next [$object getInst]
        break
      }
    }
    if {$next eq "" || [dict exists $place_in_chain $next]} break
    dict set place_in_chain $next [list $chain $position]
    incr position
    set net [[$next findITerm Q] getNet]
  }
  lappend chain_length $position
}

set chain_faults {}
foreach entry [spares_of register] {
  lassign $entry cluster name inst cell
  set domain [expr {[dict exists $domain_of $name] ? [dict get $domain_of $name] : "-"}]
  if {![dict exists $place_in_chain $inst]} {
    lappend chain_faults "$name is in no chain"
    puts "  $name: $domain, in no chain"
    continue
  }
  lassign [dict get $place_in_chain $inst] chain position
  set net [[$inst findITerm Q] getNet]
  set reached [expr {$net eq "NULL" ? {} : [endpoints $net]}]
  set shown {}
  set next_ok 0
  foreach target $reached {
    lassign $target kind object
    if {$kind eq "port"} {
      lappend shown "port [$object getName]"
      if {[$object getName] eq "scan_out\[$chain\]" && $position == [lindex $chain_length $chain] - 1} { set next_ok 1 }
    } else {
      lappend shown [pin_name $object]
      set load [$object getInst]
      if {[is_scan_input $object] && [dict exists $place_in_chain $load] && [dict get $place_in_chain $load] eq [list $chain [expr {$position + 1}]]} {
        set next_ok 1
      }
    }
  }
  puts "  $name: $domain, chain $chain position $position, Q to [join $shown {, }]"
  if {!$next_ok || [llength $reached] != 1} { lappend chain_faults "$name/Q reaches [join $shown {, }], not only the next scan input" }
}
if {[llength $chain_faults]} {
  verdict FAIL spare-chains "[faults $chain_faults]"
} else {
  verdict PASS spare-chains "every spare register in one of $chain_count chains ([join $chain_length { }] elements), its Q on the next scan input alone"
}

# ----------------------------------------------------------------------------
# Placement status
# ----------------------------------------------------------------------------

# The DEF's FIXED reads back as FIRM.
set loose {}
foreach entry $spares {
  lassign $entry cluster name inst cell
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend loose "$name [$inst getPlacementStatus]" }
}
if {[llength $loose]} {
  verdict FAIL spare-fixed "[llength $loose] spares not FIXED, such as [join [lrange $loose 0 2] {, }]"
} else {
  verdict PASS spare-fixed "all [llength $spares] spares FIXED"
}

# ----------------------------------------------------------------------------
# Distance to the nearest whole cluster
# ----------------------------------------------------------------------------

set logic {}
set logic_names {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  if {[regexp {^sg13g2_(fill|decap)_} [$master getName]] || [string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  lappend logic [expr {([$box xMin] + [$box xMax]) * 0.5 * $to_um}] [expr {([$box yMin] + [$box yMax]) * 0.5 * $to_um}]
  lappend logic_names [$inst getName]
}
puts "  logic cells: every standard cell but spares, fill, decap, taps and antenna diodes, [llength $logic_names] in all"

set centres {}
set spare_area 0.0
set widest 0.0
set tallest 0.0
foreach cluster $whole {
  set x1 Inf
  set y1 Inf
  set x2 -Inf
  set y2 -Inf
  foreach inst [dict get $members $cluster] {
    set box [$inst getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
    set spare_area [expr {$spare_area + double([$box getDX]) * [$box getDY] * $to_um * $to_um}]
  }
  lappend centres [expr {($x1 + $x2) * 0.5 * $to_um}] [expr {($y1 + $y2) * 0.5 * $to_um}]
  set widest  [expr {max($widest, ($x2 - $x1) * $to_um)}]
  set tallest [expr {max($tallest, ($y2 - $y1) * $to_um)}]
}

# Each tile of the die keeps only the centres that can be nearest to a
# point in it: those no farther from the tile than the least farthest
# distance of any centre. The loops run in a proc, so that Tcl compiles
# them with local variables.
proc nearest_distances {points centres tile} {
  set distances {}
  foreach {x y} $points {
    set column [expr {int($x / $tile)}]
    set row    [expr {int($y / $tile)}]
    set key $column,$row
    if {![info exists candidates($key)]} {
      set x1 [expr {$column * $tile}]
      set y1 [expr {$row * $tile}]
      set x2 [expr {$x1 + $tile}]
      set y2 [expr {$y1 + $tile}]
      set bound Inf
      foreach {cx cy} $centres {
        set far_x [expr {max($cx - $x1, $x2 - $cx)}]
        set far_y [expr {max($cy - $y1, $y2 - $cy)}]
        set bound [expr {min($bound, $far_x * $far_x + $far_y * $far_y)}]
      }
      set candidates($key) {}
      foreach {cx cy} $centres {
        set near_x [expr {max(0.0, $x1 - $cx, $cx - $x2)}]
        set near_y [expr {max(0.0, $y1 - $cy, $cy - $y2)}]
        if {$near_x * $near_x + $near_y * $near_y <= $bound} { lappend candidates($key) $cx $cy }
      }
    }
    set best Inf
    foreach {cx cy} $candidates($key) {
      set d [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
      if {$d < $best} { set best $d }
    }
    lappend distances [expr {sqrt($best)}]
  }
  return $distances
}

set near       [dict get $rule near]
set far        [dict get $rule far]
set near_share [dict get $rule near_share]
if {![llength $whole] || ![llength $logic_names]} {
  verdict FAIL near-share "no whole cluster or no logic cell to measure"
  verdict FAIL far-limit  "no whole cluster or no logic cell to measure"
  finish
}
set distances [nearest_distances $logic $centres 100.0]
set sorted [lsort -real $distances]
set total [llength $sorted]
set within 0
foreach distance $sorted {
  if {$distance > $near} break
  incr within
}
set share [expr {double($within) / $total}]
set p95 [lindex $sorted [expr {int(ceil(0.95 * $total)) - 1}]]
set longest [lindex $sorted end]
set farthest [lindex $logic_names [lsearch -exact -real $distances $longest]]
set beyond [llength [lmap distance $distances { expr {$distance > $far ? 1 : [continue]} }]]

puts [format "  %d whole clusters, %.0f um2 of spares (%.0f um2 a cluster), each within %.1f by %.1f um" \
  [llength $whole] $spare_area [expr {$spare_area / [llength $whole]}] $widest $tallest]
puts [format "  distance from a logic cell to the nearest whole cluster's centre: 95th percentile %.1f um, maximum %.1f um (%s)" \
  $p95 $longest $farthest]

set detail [format "%.1f%% of %d logic cells within %g um, at least %.0f%% wanted, 95th percentile %.1f um" \
  [expr {100 * $share}] $total $near [expr {100 * $near_share}] $p95]
verdict [expr {$share >= $near_share ? "PASS" : "FAIL"}] near-share $detail
set detail [format "farthest logic cell %.1f um from a whole cluster's centre, limit %g um, %d beyond" $longest $far $beyond]
verdict [expr {$longest <= $far ? "PASS" : "FAIL"}] far-limit $detail

finish
