# ============================================================================
# check_floorplan.tcl    Placed design against the floorplan and scan plan
# ============================================================================
# openroad -exit scripts/check_floorplan.tcl, with CHECK_DEF (the placed DEF)
# and CHECK_FLOW (the flow's folder) set. CHECK_STAGE (placed, cts or routed)
# picks the utilisation window. CHECK_MOVE=macro_in_notch first moves a FIFO
# macro into the notch, CHECK_MOVE=scan_break cuts one scan flop out of its
# chain, CHECK_MOVE=pin_swap swaps two pins, and CHECK_MOVE=chain_end_sample
# begins chain 0 on a strip-domain flop, to show that the check catches each.
# CHECK_CHAIN_ENDS=1 judges the chain ends (within CHECK_CHAIN_END_DISTANCE um
# of their ports, 400 by default) as well as reporting them.

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set flow_dir $::env(CHECK_FLOW)

set fifo_macro   RM_IHPSG13_2P_1024x32_c2_bm_bist
set egress_macro RM_IHPSG13_1P_512x64_c2_bm_bist

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set utilisation_target     52.0
set utilisation_tolerance   1.0
set channel_least         100.0
set channel_most          140.0
set corner_reach          300.0
set signal_layers         {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_pin_layer      TopMetal1
set chip_layer            TopMetal2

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
read_def $::env(CHECK_DEF)

set block  [ord::get_db_block]
set to_um  [expr {1.0 / [$block getDbUnitsPerMicron]}]
set die    [$block getDieArea]

# The L is read from the DEF's DIEAREA, since this reader hands the polygon
# over as an opaque vector.
set channel [open $::env(CHECK_DEF)]
set outline {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*DIEAREA\s+(.*);} $line -> points]} {
    foreach {x y} [regsub -all {[()]} $points " "] { lappend outline [list $x $y] }
    break
  }
}
close $channel

set counts [dict create PASS 0 FAIL 0 SKIP 0]
proc verdict {kind name detail} {
  global counts
  dict incr counts $kind
  puts "$kind $name: $detail"
}

proc point_inside {x y} {
  global outline
  set crossings 0
  set count [llength $outline]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $outline $i] x1 y1
    lassign [lindex $outline [expr {($i + 1) % $count}]] x2 y2
    if {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)} { return true }
    if {$x1 == $x2 && $x < $x1 && $y >= min($y1, $y2) && $y < max($y1, $y2)} { incr crossings }
  }
  expr {$crossings % 2 == 1}
}

# A box lies within the L if its corners do and no corner of the L lies
# strictly inside it.
proc box_inside {x1 y1 x2 y2} {
  global outline
  foreach {x y} [list $x1 $y1 $x2 $y1 $x1 $y2 $x2 $y2] {
    if {![point_inside $x $y]} { return false }
  }
  foreach point $outline {
    lassign $point x y
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} { return false }
  }
  return true
}

proc polygon_area {points} {
  set sum 0.0
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x1 y1
    lassign [lindex $points [expr {($i + 1) % $count}]] x2 y2
    set sum [expr {$sum + double($x1) * $y2 - double($x2) * $y1}]
  }
  expr {abs($sum) / 2}
}

# The inner corner of the notch is the one vertex of the L off its bounding box.
foreach point $outline {
  lassign $point x y
  if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
    set notch_x $x
    set notch_y $y
  }
}
if {![info exists notch_x]} {
  verdict FAIL outline "the die is not an L"
  set notch_x [$die xMax]
  set notch_y [$die yMax]
}

set fifo_rams   [lsort [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $fifo_macro ? $inst : [continue]} }]]
set egress_rams [lsort [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $egress_macro ? $inst : [continue]} }]]

if {[info exists ::env(CHECK_MOVE)] && $::env(CHECK_MOVE) eq "macro_in_notch"} {
  set moved [lindex $fifo_rams end]
  $moved setPlacementStatus PLACED
  $moved setLocation [expr {$notch_x + 50000}] [expr {$notch_y + 50000}]
  puts "moved [$moved getName] into the notch"
}

# ----------------------------------------------------------------------------
# Utilisation on the L-shaped core
# ----------------------------------------------------------------------------

# The core is the die's L drawn in by the margins that the rows keep.
set rows [$block getRows]
set core_x1 [tcl::mathfunc::min {*}[lmap row $rows { [$row getBBox] xMin }]]
set core_y1 [tcl::mathfunc::min {*}[lmap row $rows { [$row getBBox] yMin }]]
set core_x2 [tcl::mathfunc::max {*}[lmap row $rows { [$row getBBox] xMax }]]
set core_y2 [tcl::mathfunc::max {*}[lmap row $rows { [$row getBBox] yMax }]]
set notch_area [expr {(double([$die xMax]) - [$die xMin]) * ([$die yMax] - [$die yMin]) - [polygon_area $outline]}]
set core_area  [expr {(double($core_x2) - $core_x1) * ($core_y2 - $core_y1) - $notch_area}]

# Every instance counts but fill (class CORE SPACER): ties, antenna diodes,
# hold and clock cells are part of the design's area.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The target holds on the routed layout. Earlier stages are judged against it
# less the growth that follows them: the trees and their repair, and the
# repairs and antenna diodes of routing.
array set stage_growth {
  placed  0.9
  cts     0.4
  routed  0.0
}
# A level whose trees grow otherwise gives its own figures in CHECK_GROWTH,
# pairs of stage and points.
if {[info exists ::env(CHECK_GROWTH)] && $::env(CHECK_GROWTH) ne ""} {
  array set stage_growth $::env(CHECK_GROWTH)
}
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
set stage_target [expr {$utilisation_target - $stage_growth($stage)}]
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set detail [format "%.2f%% of %.3f mm2 (cells %.3f mm2, macros %.3f mm2), %s window %.1f%% to %.1f%%" \
  $utilisation [expr {$core_area * $to_um * $to_um / 1e6}] [expr {$cell_area * $to_um * $to_um / 1e6}] \
  [expr {$macro_area * $to_um * $to_um / 1e6}] $stage \
  [expr {$stage_target - $utilisation_tolerance}] [expr {$stage_target + $utilisation_tolerance}]]
if {abs($utilisation - $stage_target) <= $utilisation_tolerance} {
  verdict PASS utilisation $detail
} else {
  verdict FAIL utilisation $detail
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set intruders {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![box_inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { lappend intruders "instance [$inst getName]" }
}
foreach row $rows {
  set box [$row getBBox]
  if {![box_inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { lappend intruders "row [$row getName]" }
}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {![box_inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { lappend intruders "pin [$port getName]" }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![box_inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend intruders "[$net getName] shape on [expr {[$box isVia] ? "a via" : [[$box getTechLayer] getName]}]"
      }
    }
  }
}
if {[llength $intruders]} {
  verdict FAIL keep-out "[llength $intruders] objects leave the L, such as [lrange $intruders 0 2]"
} else {
  verdict PASS keep-out "no instance, row, pin or grid shape in the notch"
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

# Notch pins stand up to 1 um inside the notch faces, clear of the
# router's false shorts there.
set notch_reach [expr {round(1.0 / $to_um)}]

proc pin_side {port} {
  global die notch_x notch_y notch_reach
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  if {$box eq ""} { return unplaced }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {$notch_x - [$box xMax] >= 0 && $notch_x - [$box xMax] <= $notch_reach && [$box yMin] >= $notch_y} { return notch }
  if {$notch_y - [$box yMax] >= 0 && $notch_y - [$box yMax] <= $notch_reach && [$box xMin] >= $notch_x} { return notch }
  return inside
}

set sides {
  dfi_*       south
  egr_*       west
  ing_*       notch
  smp_clk_*   notch
  axi_*       north
  sys_clk     north
  cfg_clk     north
  scan_clk    north
  rst_*       north
  scan_*      north
}
set misplaced {}
set far {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  set name [$port getName]
  set side [pin_side $port]
  foreach {pattern wanted} $sides {
    if {![string match $pattern $name]} continue
    if {$side ne $wanted} { lappend misplaced "$name on $side" }
    if {$wanted eq "notch"} {
      set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
      set reach [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $notch_x) + abs(([$box yMin] + [$box yMax]) / 2 - $notch_y)) * $to_um}]
      if {$reach > $corner_reach} { lappend far "$name [format %.0f $reach] um" }
    }
    break
  }
}
if {[llength $misplaced]} {
  verdict FAIL pin-sides "[llength $misplaced] ports off their side, such as [lrange $misplaced 0 2]"
} else {
  verdict PASS pin-sides "DFI south, egress west, ingest and sample clocks on the notch faces, the rest north"
}
if {[llength $far]} {
  verdict FAIL notch-corner "[llength $far] notch ports beyond $corner_reach um of the inner corner, such as [lrange $far 0 2]"
} else {
  verdict PASS notch-corner "every notch port within $corner_reach um of the inner corner"
}

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

# The flow's own pin script gives the ordered lists and positions. Each port
# must sit at its position on its side and layer, and each edge must hold its
# ports in the listed order.
set pin_plan_only 1
set corner_x [expr {$notch_x * $to_um}]
set corner_y [expr {$notch_y * $to_um}]
source $flow_dir/pins.tcl
unset pin_plan_only

if {[info exists ::env(CHECK_MOVE)] && $::env(CHECK_MOVE) eq "pin_swap"} {
  set swapped {}
  foreach name {dfi_wrdata[3] dfi_wrdata[4]} {
    set bpin [lindex [[$block findBTerm $name] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    lappend swapped [list $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBox_destroy $box
  }
  lassign $swapped first second
  odb::dbBox_create [lindex $first 0] {*}[lrange $second 1 end]
  odb::dbBox_create [lindex $second 0] {*}[lrange $first 1 end]
  puts "swapped the pins of dfi_wrdata\[3\] and dfi_wrdata\[4\]"
}

set pin_tolerance [expr {round(0.005 / $to_um)}]
set off_plan {}
set edge_order {}
set planned {}
foreach entry $pin_plan {
  lassign $entry name side layer x y width height
  lappend planned $name
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    lappend off_plan "$name missing"
    continue
  }
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  if {$box eq ""} {
    lappend off_plan "$name unplaced"
    continue
  }
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set along [expr {$side in {west notch_west} ? $centre_y : $centre_x}]
  dict lappend edge_order $side [list $name $along]
  if {[[$box getTechLayer] getName] ne $layer} {
    lappend off_plan "$name on [[$box getTechLayer] getName], not $layer"
  } elseif {abs($centre_x - $x / $to_um) > $pin_tolerance || abs($centre_y - $y / $to_um) > $pin_tolerance} {
    lappend off_plan [format "%s at (%.3f %.3f), planned (%.3f %.3f) on the %s edge" $name \
      [expr {$centre_x * $to_um}] [expr {$centre_y * $to_um}] $x $y $side]
  }
}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  if {[$port getName] ni $planned} { lappend off_plan "[$port getName] in no list" }
}
set out_of_order {}
dict for {side pins} $edge_order {
  set listed [lmap pin $pins { lindex $pin 0 }]
  set placed [lmap pin [lsort -real -index 1 $pins] { lindex $pin 0 }]
  if {$listed ne $placed} {
    set first [lsearch -exact -not [lmap a $listed b $placed { expr {$a eq $b} }] 1]
    lappend out_of_order "$side edge from [lindex $placed $first], where [lindex $listed $first] is listed"
  }
}
if {[llength $off_plan] || [llength $out_of_order]} {
  set detail "[llength $off_plan] ports off the plan, such as [lrange $off_plan 0 1]"
  if {[llength $out_of_order]} { append detail ", and the order broken on the [join $out_of_order {, }]" }
  verdict FAIL pin-order $detail
} else {
  verdict PASS pin-order "[llength $pin_plan] ports in listed order at their scripted positions on [dict size $edge_order] edges"
}

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------

# The side on which a macro's signal pins lie after its orientation.
proc pin_edge {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$term getBBox]
    set sum_x [expr {$sum_x + (([$pin xMin] + [$pin xMax]) / 2.0 - [$box xMin]) / ([$box xMax] - [$box xMin])}]
    set sum_y [expr {$sum_y + (([$pin yMin] + [$pin yMax]) / 2.0 - [$box yMin]) / ([$box yMax] - [$box yMin])}]
    incr count
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  if {$y < 0.1} { return south }
  if {$y > 0.9} { return north }
  if {$x < 0.1} { return west }
  return east
}

# Each macro's pins face a partner's across a channel of the planned width.
set unfaced {}
foreach inst [concat $fifo_rams $egress_rams] {
  set edge [pin_edge $inst]
  set box [$inst getBBox]
  set partner ""
  foreach other [concat $fifo_rams $egress_rams] {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    set overlap [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
    if {$overlap < ([$box xMax] - [$box xMin]) / 2} continue
    if {$edge eq "north" && [pin_edge $other] eq "south"} {
      set channel [expr {([$other_box yMin] - [$box yMax]) * $to_um}]
    } elseif {$edge eq "south" && [pin_edge $other] eq "north"} {
      set channel [expr {([$box yMin] - [$other_box yMax]) * $to_um}]
    } else {
      continue
    }
    if {$channel >= $channel_least && $channel <= $channel_most} { set partner [$other getName] }
  }
  if {$partner eq ""} { lappend unfaced "[$inst getName] ([$inst getOrient], pins $edge)" }
}
if {[llength $unfaced]} {
  verdict FAIL macro-orientation "[llength $unfaced] macros face no partner across a channel, such as [lrange $unfaced 0 1]"
} else {
  verdict PASS macro-orientation "every macro's pins face a partner's across a channel of $channel_least to $channel_most um"
}

# The FIFO block lies under the notch and the egress macros on the west edge.
set misplaced {}
foreach inst $fifo_rams {
  set box [$inst getBBox]
  if {[$box xMax] <= $notch_x || [$box yMax] > $notch_y} { lappend misplaced [$inst getName] }
}
set west_edge [tcl::mathfunc::min {*}[lmap inst $egress_rams { [$inst getBBox] xMin }]]
foreach inst $egress_rams {
  if {[[$inst getBBox] xMin] != $west_edge || [[$inst getBBox] xMax] >= $notch_x} { lappend misplaced [$inst getName] }
}
if {[llength $misplaced]} {
  verdict FAIL macro-regions "off their region: $misplaced"
} else {
  verdict PASS macro-regions "FIFO macros under the notch, egress macros in one column on the west"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set settings [open $flow_dir/floorplan.tcl]
set text [read $settings]
close $settings
if {[regexp {set_routing_layers\s+-signal\s+Metal1-Metal5\M} $text]} {
  verdict PASS routing-setting "the flow routes signals on Metal1 to Metal5"
} else {
  verdict FAIL routing-setting "the flow's set_routing_layers does not give Metal1 to Metal5"
}

set wrong {}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$port getSigType] in {POWER GROUND}} {
        if {$layer ne $supply_pin_layer} { lappend wrong "[$port getName] on $layer" }
      } elseif {$layer ni $signal_layers} {
        lappend wrong "[$port getName] on $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $chip_layer} { lappend wrong "[$net getName] strap on $chip_layer" }
    }
  }
}

# Routed signal wires are read from the DEF's NETS section, because this
# reader gives no access to a wire's shapes.
set channel [open $::env(CHECK_DEF)]
set in_nets 0
set net_name ""
while {[gets $channel line] >= 0} {
  if {[regexp {^NETS\s} $line]} { set in_nets 1 }
  if {!$in_nets} continue
  if {[regexp {^END NETS} $line]} break
  regexp {^\s*-\s+(\S+)} $line -> net_name
  foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)} $line] {
    if {$layer ni $signal_layers} { lappend wrong "$net_name wire on $layer" }
  }
}
close $channel
if {[llength $wrong]} {
  verdict FAIL layers "[llength $wrong] shapes on the wrong layer, such as [lrange $wrong 0 2]"
} else {
  verdict PASS layers "signal pins on Metal1 to Metal5, supply pins on $supply_pin_layer, nothing on $chip_layer"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each chain is traced from scan_in through its scan flops and lockup
# latches to scan_out. A chain may change clock tree only through a lockup
# latch on the launching tree, never ends on a synchroniser's first stage,
# and differs from the others by at most a few flops.
set chain_count      8
set chain_imbalance  4

proc scan_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return ""
}

proc scan_loads {net} {
  lmap term [$net getITerms] { expr {[$term isOutputSignal] ? [continue] : $term} }
}

proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} [[$inst getMaster] getName]
}

proc repeater_output {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { return [$term getNet] }
  }
  return NULL
}

# A register clock gate, which every gate outside the clock and reset unit
# is.
proc is_register_gate {inst} {
  expr {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] && ![string match u_clock_reset.* [$inst getName]]}
}

# The clock root of a pin: the first cell behind it that is not a buffer,
# inverter or register clock gate (a shift-mode mux).
proc clock_root {term} {
  set net [$term getNet]
  while {$net ne "NULL"} {
    set driver [scan_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[is_register_gate $inst]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if {![is_repeater $inst]} { return [$inst getName] }
    set net [[lindex [lmap input [$inst getITerms] { expr {[$input isInputSignal] ? $input : [continue]} }] 0] getNet]
  }
  return ""
}

# The next scan input behind a net, through buffers, and whether the net
# reaches the chain's scan_out port on the way.
proc scan_successor {net port} {
  set found ""
  set ended ""
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { set ended yes }
    }
    foreach term [scan_loads $net] {
      set inst [$term getInst]
      set pin [[$term getMTerm] getName]
      if {$pin eq "SCD" || ($pin eq "D" && [$inst findITerm GATE_N] ne "NULL")} {
        set found $term
      } elseif {[is_repeater $inst] && [repeater_output $inst] ne "NULL"} {
        lappend pending [repeater_output $inst]
      }
    }
  }
  list $found $ended
}

if {[info exists ::env(CHECK_MOVE)] && $::env(CHECK_MOVE) eq "scan_break"} {
  set broken [lindex [lmap inst [$block getInsts] { expr {[$inst findITerm SCD] ne "NULL" ? $inst : [continue]} }] 100]
  [$broken findITerm SCD] disconnect
  puts "disconnected the scan input of [$broken getName]"
}

# The strip flop leaves its place in its chain to its successor and takes
# the scan data of chain 0's first flop, which then follows it.
if {[info exists ::env(CHECK_MOVE)] && $::env(CHECK_MOVE) eq "chain_end_sample"} {
  set head_input [lindex [scan_successor [[$block findBTerm "scan_in\[0\]"] getNet] "scan_out\[0\]"] 0]
  set head [$head_input getInst]
  foreach inst [$block getInsts] {
    if {$inst eq $head || [$inst findITerm SCD] eq "NULL" || [regexp {\.stage(\\\[\d+\\\])?\$} [$inst getName]]} continue
    if {[string match *u_strip_root* [clock_root [$inst findITerm CLK]]]} {
      set sample $inst
      break
    }
  }
  set sample_input  [[$sample findITerm SCD] getNet]
  set sample_output [[$sample findITerm Q] getNet]
  set successor [lindex [scan_successor $sample_output ""] 0]
  $successor disconnect
  $successor connect $sample_input
  [$sample findITerm SCD] disconnect
  [$sample findITerm SCD] connect [$head_input getNet]
  $head_input disconnect
  $head_input connect $sample_output
  puts "moved [string map {\\ {}} [$sample getName]] to the head of chain 0, ahead of [string map {\\ {}} [$head getName]]"
}

set scan_flops [lmap inst [$block getInsts] { expr {[[$inst getMaster] findMTerm SCD] ne "NULL" ? $inst : [continue]} }]
set faults  {}
set chain_ends {}
set lengths {}
set visited 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set lockups 0
  set first_flop ""
  set last_flop ""
  set launch ""
  set ended ""
  while {1} {
    lassign [scan_successor $net "scan_out\[$chain\]"] next ended
    if {$next eq ""} break
    set inst [$next getInst]
    if {[$inst findITerm GATE_N] ne "NULL"} {
      if {$launch eq "" || [clock_root [$inst findITerm GATE_N]] ne $launch} {
        lappend faults "chain $chain: lockup latch [$inst getName] is not on the launching tree"
      }
      set launch ""
      incr lockups
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if {$first_flop eq ""} { set first_flop $inst }
    set last_flop $inst
    set root [clock_root [$inst findITerm CLK]]
    if {$launch ne "" && $root ne $launch} {
      lappend faults "chain $chain: [$inst getName] changes tree without a lockup latch"
    }
    set launch $root
    incr length
    incr visited
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} break
    if {[regexp {\.stage(\\\[\d+\\\])?\$} [$inst getName]]} {
      set loads [scan_loads $net]
      set fed [lsort -unique [lmap term $loads { [$term getInst] getName }]]
      if {[llength $fed] != 1 || "D" ni [lmap term $loads { [$term getMTerm] getName }]} {
        lappend faults "chain $chain: synchroniser stage [$inst getName] feeds more than its second stage"
      }
    }
  }
  if {$ended eq ""} { lappend faults "chain $chain does not reach scan_out\[$chain\] after $length flops" }
  lappend lengths $length
  lappend chain_ends [list $first_flop $last_flop $lockups]
}
if {$visited != [llength $scan_flops]} {
  lappend faults "the chains hold $visited of [llength $scan_flops] scan flops"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > $chain_imbalance} {
  lappend faults "chain lengths $lengths differ by more than $chain_imbalance"
}

# scan_en reaches every scan flop through a tree of buffers, none of which
# drives more than the kit's fanout limit.
set fanout_limit 8
set widest 0
set reached 0
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set loads [scan_loads $net]
  set widest [expr {max($widest, [llength $loads])}]
  foreach term $loads {
    set inst [$term getInst]
    if {[is_repeater $inst]} {
      lappend pending [repeater_output $inst]
    } elseif {[[$term getMTerm] getName] eq "SCE"} {
      incr reached
    }
  }
}
if {$reached < [llength $scan_flops]} { lappend faults "scan_en reaches $reached of [llength $scan_flops] scan flops" }
if {$widest > $fanout_limit} { lappend faults "a net of the scan_en tree drives $widest loads" }

if {[llength $faults]} {
  verdict FAIL scan-chains "[llength $faults] faults, such as [lrange $faults 0 2]"
} else {
  verdict PASS scan-chains "$chain_count chains of $lengths flops, scan_en tree fanout at most $widest"
}

# Chain ends
# Each chain's first and last flop with its domain and its distance from
# the chain's port. No end may lie on a sample clock (strip, wide, or ing,
# which one of them drives), nor far from its port.
proc end_place {inst port_name} {
  global block to_um
  if {$inst eq ""} { return [list none "" ""] }
  set domain none
  regexp {u_(\w+)_root} [clock_root [$inst findITerm CLK]] -> domain
  set box [$inst getBBox]
  set pin [lindex [[lindex [[$block findBTerm $port_name] getBPins] 0] getBoxes] 0]
  set distance [expr {hypot((([$box xMin] + [$box xMax]) - ([$pin xMin] + [$pin xMax])) / 2.0, \
    (([$box yMin] + [$box yMax]) - ([$pin yMin] + [$pin yMax])) / 2.0) * $to_um}]
  list [string map {\\ {}} [$inst getName]] $domain $distance
}

set end_reach [expr {[info exists ::env(CHECK_CHAIN_END_DISTANCE)] ? $::env(CHECK_CHAIN_END_DISTANCE) : 400.0}]
set end_faults {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [lindex $chain_ends $chain] first_flop last_flop lockups
  set shown {}
  foreach inst [list $first_flop $last_flop] end {first last} port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    lassign [end_place $inst $port] name domain distance
    if {$name eq "none"} {
      lappend shown "no $end flop"
      lappend end_faults "chain $chain has no $end flop"
      continue
    }
    lappend shown [format "%s %s (%s) %.0f um from %s" $end $name $domain $distance $port]
    if {$domain ni {sys cfg}} { lappend end_faults "chain $chain's $end flop $name is on the $domain clock" }
    if {$distance > $end_reach} { lappend end_faults [format "chain %d's %s flop lies %.0f um from its port" $chain $end $distance] }
  }
  puts "chain $chain: [lindex $lengths $chain] flops, $lockups lockup latches, [join $shown {, }]"
}
if {[info exists ::env(CHECK_CHAIN_ENDS)] && $::env(CHECK_CHAIN_ENDS) eq "1"} {
  if {[llength $end_faults]} {
    verdict FAIL chain-ends "[llength $end_faults] faults, such as [lrange $end_faults 0 2]"
  } else {
    verdict PASS chain-ends "every chain begins and ends on a sys_clk or cfg_clk flop within $end_reach um of its port"
  }
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# The clock and reset unit holds exactly the ingest mux's two gates, which
# its scripts and constraints find by cell type. Every other gate takes
# scan_en on its test enable, so that the flops behind it shift.
if {[info exists ::env(CHECK_MOVE)] && $::env(CHECK_MOVE) eq "gate_in_clock_unit"} {
  set extra [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_slgcp_1] u_clock_reset.extra_gate]
  puts "added [$extra getName]"
}
if {[info exists ::env(CHECK_MOVE)] && $::env(CHECK_MOVE) eq "gate_test_enable"} {
  foreach inst [$block getInsts] {
    if {![is_register_gate $inst]} continue
    [$inst findITerm SCE] disconnect
    puts "disconnected the test enable of [$inst getName]"
    break
  }
}

set mux_gates {}
set register_gates 0
set gate_faults {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
  if {![is_register_gate $inst]} {
    lappend mux_gates [$inst getName]
    continue
  }
  incr register_gates
  set net [[$inst findITerm SCE] getNet]
  while {$net ne "NULL" && "scan_en" ni [lmap bterm [$net getBTerms] { $bterm getName }]} {
    set driver [scan_driver $net]
    if {$driver eq "" || ![is_repeater [$driver getInst]]} { set net NULL; break }
    set net [[lindex [lmap input [[$driver getInst] getITerms] { expr {[$input isInputSignal] ? $input : [continue]} }] 0] getNet]
  }
  if {$net eq "NULL"} { lappend gate_faults "[$inst getName] takes its test enable from elsewhere than scan_en" }
}
if {[llength $mux_gates] != 2} {
  lappend gate_faults "the clock and reset unit holds [llength $mux_gates] gates ([lrange $mux_gates 0 3]), not the mux's two"
}
if {[llength $gate_faults]} {
  verdict FAIL clock-gates "[llength $gate_faults] faults, such as [lrange $gate_faults 0 2]"
} else {
  verdict PASS clock-gates "the mux's two gates in the clock and reset unit, $register_gates register gates on scan_en"
}

puts "floorplan: [dict get $counts PASS] passed, [dict get $counts FAIL] failed, [dict get $counts SKIP] skipped"
if {[dict get $counts FAIL]} { exit 1 }
