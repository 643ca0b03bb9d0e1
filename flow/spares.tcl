# ============================================================================
# spares.tcl    Spare cell clusters after the first global placement
# ============================================================================

set block     [ord::get_db_block]
set to_dbu    [$block getDbUnitsPerMicron]
set spare_mix $::env(FLOW_SPARES)

# ----------------------------------------------------------------------------
# Mix and rule
# ----------------------------------------------------------------------------

set mix {}
set rule {}
set mix_file [open $spare_mix r]
foreach line [split [read $mix_file] "\n"] {
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} continue
  if {[regexp {^(near|near_share|far|tie_loads|plan)\s+([0-9.]+)$} $line -> key value]} {
    dict set rule $key $value
  } elseif {[regexp {^(sg13g2_\w+)\s+(\d+)\s+(.+)$} $line -> cell count tie]} {
    lappend mix [list $cell $count $tie]
  } else {
    error "spares: cannot read '$line' in $spare_mix"
  }
}
close $mix_file
foreach key {near near_share far tie_loads} {
  if {![dict exists $rule $key]} { error "spares: $spare_mix gives no $key" }
}

# ----------------------------------------------------------------------------
# Logic after global placement
# ----------------------------------------------------------------------------

set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# With a plan distance in the mix, logic that global placement left over a
# macro is taken at the macro's nearest edge, where legalisation puts it.
# Such cells moved up to 170 um into a macro channel (run 87).
if {[dict exists $rule plan]} {
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set moved 0
  set logic [lmap point $logic {
    lassign $point x y
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
      set edges [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -integer -index 0 $edges] 0] -> x y
      incr moved
      break
    }
    list $x $y
  }]
  puts "spares: $moved logic cells over a macro taken at its nearest edge"
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set site [$row getSite]
}
set site_width [$site getWidth]
set row_height [$site getHeight]

proc on_row {x y} {
  global rows_at row_height
  foreach {row_y segments} $rows_at {
    if {$y < $row_y || $y >= $row_y + $row_height} continue
    foreach segment $segments {
      if {$x >= [lindex $segment 0] && $x <= [lindex $segment 1]} { return 1 }
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Long port wires
# ----------------------------------------------------------------------------

# Repair buffers the wires from an input port to loads beyond the far
# distance, such as scan_mode's to the clock roots at the notch, where no
# logic lies at this placement. Points along both L-shaped routes of each,
# where they cross rows, are covered as the logic is.
set far [expr {[dict get $rule far] * $to_dbu}]
set paths {}
set step [expr {25 * $to_dbu}]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set px [$box xMin]
  set py [$box yMin]
  set pending [lmap term [[$bterm getNet] getITerms] { $term getInst }]
  while {[llength $pending]} {
    set pending [lassign $pending inst]
    if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach term [[$output getNet] getITerms] {
          if {![$term isOutputSignal]} { lappend pending [$term getInst] }
        }
      }
      continue
    }
    lassign [$inst getLocation] x y
    if {abs($x - $px) + abs($y - $py) <= $far} continue
    foreach corner [list [list $x $py] [list $px $y]] {
      lassign $corner cx cy
      foreach {x0 y0 x1 y1} [list $px $py $cx $cy $cx $cy $x $y] {
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        for {set d 0} {$d <= $length} {incr d $step} {
          set share [expr {$length ? double($d) / $length : 0}]
          set sx [expr {round($x0 + $share * ($x1 - $x0))}]
          set sy [expr {round($y0 + $share * ($y1 - $y0))}]
          if {[on_row $sx $sy]} { lappend paths [list $sx $sy] }
        }
      }
    }
  }
}
set paths [lsort -unique $paths]

# ----------------------------------------------------------------------------
# Cluster centres
# ----------------------------------------------------------------------------

# One centre at the logic's centroid in each tile of the grid that holds
# logic, then more at the densest logic still beyond the near distance
# until the rule holds with a margin, since repair and the trees add cells
# after this placement.
set near [expr {[dict get $rule near] * $to_dbu}]
set tile [expr {round(2 * $near)}]
set tile_min 20

array set tile_sum {}
foreach point $logic {
  lassign $point x y
  set key [expr {$x / $tile}],[expr {$y / $tile}]
  if {![info exists tile_sum($key)]} { set tile_sum($key) {0 0 0} }
  lassign $tile_sum($key) n sx sy
  set tile_sum($key) [list [incr n] [expr {$sx + $x}] [expr {$sy + $y}]]
}
set centres {}
foreach key [lsort [array names tile_sum]] {
  lassign $tile_sum($key) n sx sy
  if {$n < $tile_min} continue
  lappend centres [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

proc nearest_distance {x y points} {
  set best Inf
  foreach point $points {
    lassign $point px py
    set d [expr {hypot($x - $px, $y - $py)}]
    if {$d < $best} { set best $d }
  }
  return $best
}

proc uncovered {logic centres limit} {
  lmap point $logic {
    lassign $point x y
    expr {[nearest_distance $x $y $centres] > $limit ? $point : [continue]}
  }
}

# The densest part of a pool of points, within the near distance of one of
# them, and its centroid
proc densest_group {pool} {
  global near
  set best ""
  set best_count -1
  set stride [expr {max(1, [llength $pool] / 400)}]
  for {set i 0} {$i < [llength $pool]} {incr i $stride} {
    set point [lindex $pool $i]
    lassign $point x y
    set count 0
    foreach other $pool {
      lassign $other ox oy
      if {abs($ox - $x) < $near / 2 && abs($oy - $y) < $near / 2} { incr count }
    }
    if {$count > $best_count} { set best_count $count; set best $point }
  }
  lassign $best x y
  set group {}
  foreach other $pool {
    lassign $other ox oy
    if {abs($ox - $x) < $near / 2 && abs($oy - $y) < $near / 2} { lappend group $other }
  }
  set sx 0
  set sy 0
  foreach other $group { lassign $other ox oy; set sx [expr {$sx + $ox}]; set sy [expr {$sy + $oy}] }
  list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}] $group
}

# Every point is kept within the plan distance of a centre, 0.9 of the far
# limit unless the mix gives one, since cells that repair and the trees add
# later land farther out.
set plan [expr {[dict exists $rule plan] ? [dict get $rule plan] * $to_dbu : 0.9 * $far}]
set share [dict get $rule near_share]
while 1 {
  set beyond [uncovered $logic $centres $near]
  set outside [uncovered [concat $logic $paths] $centres $plan]
  set covered [expr {1.0 - double([llength $beyond]) / [llength $logic]}]
  if {$covered >= $share + 0.02 && ![llength $outside]} break
  set pool [expr {[llength $outside] ? $outside : $beyond}]
  lassign [densest_group $pool] sx sy group
  lappend centres [list $sx $sy]
}
puts "spares: [llength $centres] clusters for [llength $logic] cells and [llength $paths] points on long port wires, [format %.1f [expr {100.0 * $covered}]]% within [dict get $rule near] um at global placement"

# ----------------------------------------------------------------------------
# Cluster footprint
# ----------------------------------------------------------------------------

# Two rows of cells, widest first, each cell in the shorter row.
set cells {}
foreach entry $mix {
  lassign $entry cell count tie
  for {set n 0} {$n < $count} {incr n} { lappend cells [list $cell $n $tie] }
}
set width_of {}
foreach entry $mix {
  set master [[ord::get_db] findMaster [lindex $entry 0]]
  if {$master eq "NULL"} { error "spares: no cell [lindex $entry 0]" }
  dict set width_of [lindex $entry 0] [$master getWidth]
}

# Tie cells for the tied inputs, at most tie_loads each
set low_inputs  {}
set high_inputs {}
foreach entry $cells {
  lassign $entry cell n tie
  if {$tie in {open spare}} continue
  set master [[ord::get_db] findMaster $cell]
  foreach mterm [$master getMTerms] {
    set pin [$mterm getName]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
    if {$pin in {CLK SCD SCE}} continue
    set level $tie
    if {[regexp "$pin=(low|high)" $tie -> named]} { set level $named }
    if {$level ni {low high}} { error "spares: no tie level for $cell pin $pin" }
    if {$level eq "low"} { lappend low_inputs [list $cell $n $pin] } else { lappend high_inputs [list $cell $n $pin] }
  }
}
set loads [dict get $rule tie_loads]
set low_ties  [expr {([llength $low_inputs] + $loads - 1) / $loads}]
set high_ties [expr {([llength $high_inputs] + $loads - 1) / $loads}]
set spare_low  [llength [lsearch -all -index 0 $mix sg13g2_tielo]]
set spare_high [llength [lsearch -all -index 0 $mix sg13g2_tiehi]]
set cells [lsearch -all -inline -not -index 2 $cells spare]
for {set n 0} {$n < $low_ties + $spare_low} {incr n} { lappend cells [list sg13g2_tielo $n tie] }
for {set n 0} {$n < $high_ties + $spare_high} {incr n} { lappend cells [list sg13g2_tiehi $n tie] }

set sized {}
foreach entry $cells {
  set cell [lindex $entry 0]
  if {![dict exists $width_of $cell]} { dict set width_of $cell [[[ord::get_db] findMaster $cell] getWidth] }
  lappend sized [list {*}$entry [dict get $width_of $cell]]
}
set rows_of_cluster {{} {}}
set row_width {0 0}
foreach entry [lsort -integer -decreasing -index 3 $sized] {
  set row [expr {[lindex $row_width 0] <= [lindex $row_width 1] ? 0 : 1}]
  lset rows_of_cluster $row [concat [lindex $rows_of_cluster $row] [list [lrange $entry 0 2]]]
  lset row_width $row [expr {[lindex $row_width $row] + [lindex $entry 3]}]
}
set cluster_width [tcl::mathfunc::max {*}$row_width]

# ----------------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------------

# A cluster takes two rows one above the other, clear of fixed cells and of
# other clusters, at the free place nearest its centre.
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc row_at {x0 x1 y} {
  global rows_at
  if {![dict exists $rows_at $y]} { return "" }
  foreach segment [dict get $rows_at $y] {
    lassign $segment xmin xmax orient
    if {$xmin <= $x0 && $xmax >= $x1} { return $orient }
  }
  return ""
}

proc clear {x0 y0 x1 y1} {
  global taken site_width
  set gap [expr {4 * $site_width}]
  foreach box $taken {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 + $gap && $x1 > $bx0 - $gap && $y0 < $by1 && $y1 > $by0} { return 0 }
  }
  return 1
}

proc find_place {cx cy {window 120}} {
  global rows_at site_width row_height cluster_width to_dbu
  set best ""
  set best_distance Inf
  dict for {y segments} $rows_at {
    if {abs($y - $cy) > $window * $to_dbu} continue
    foreach segment $segments {
      lassign $segment x_low xmax orient
      set x_high [expr {$xmax - $cluster_width}]
      if {$x_high < $x_low} continue
      set x [expr {min(max($cx - $cluster_width / 2, $x_low), $x_high)}]
      set x [expr {$x_low + (($x - $x_low) / $site_width) * $site_width}]
      foreach step {0 1 -1 2 -2 4 -4 8 -8 16 -16 32 -32 64 -64 128 -128 256 -256} {
        set xs [expr {$x + $step * 10 * $site_width}]
        if {$xs < $x_low || $xs > $x_high} continue
        set x1 [expr {$xs + $cluster_width}]
        if {[row_at $xs $x1 [expr {$y + $row_height}]] eq ""} continue
        if {![clear $xs $y $x1 [expr {$y + 2 * $row_height}]]} continue
        set distance [expr {hypot($xs + $cluster_width / 2 - $cx, $y + $row_height - $cy)}]
        if {$distance < $best_distance} { set best_distance $distance; set best [list $xs $y] }
        break
      }
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Clock domains of the spare registers
# ----------------------------------------------------------------------------

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return ""
}

# A register's domain is the root mux behind its clock pin, through buffers
# and clock gates.
proc root_behind {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {u_(\w+)_root} [$cell getName] -> domain]} { return [list $domain $net] }
    if {[string match sg13g2_slgcp_* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

set registers {}
set root_net {}
set scan_enable ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  if {$scan_enable eq ""} { set scan_enable [[$inst findITerm SCE] getNet] }
  if {[string match u_clock_reset.* [$inst getName]]} continue
  set found [root_behind $inst]
  if {$found eq ""} continue
  lassign $found domain net
  if {$domain ni {sys cfg ing}} continue
  dict set root_net $domain $net
  lassign [$inst getLocation] x y
  lappend registers [list $x $y $domain]
}
foreach domain {sys cfg ing} {
  if {![dict exists $root_net $domain]} { error "spares: no register found on the $domain root" }
}

proc nearest_domain {x y} {
  global registers
  set best ""
  set best_distance Inf
  foreach entry $registers {
    lassign $entry rx ry domain
    set d [expr {hypot($rx - $x, $ry - $y)}]
    if {$d < $best_distance} { set best_distance $d; set best $domain }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Plan on legal places
# ----------------------------------------------------------------------------

# With a plan distance in the mix, each centre is taken where its cluster
# can stand, the nearest within 300 um up or down, since a centre in a
# channel narrower than a cluster lands far from it, and centres are added at legal places until every point
# lies within the plan distance. Points that no legal place brings within
# it are left to the far limit.
if {[dict exists $rule plan]} {
  proc legal_centre {centre} {
    global cluster_width row_height
    lassign $centre cx cy
    set place [find_place $cx $cy 300]
    if {$place eq ""} { return $centre }
    lassign $place x y
    list [expr {$x + $cluster_width / 2}] [expr {$y + $row_height}]
  }
  set centres [lsort -unique [lmap centre $centres { legal_centre $centre }]]
  set points [concat $logic $paths]
  set left_out 0
  while 1 {
    set outside [uncovered $points $centres $plan]
    if {![llength $outside]} break
    lassign [densest_group $outside] sx sy group
    set centre [legal_centre [list $sx $sy]]
    if {$centre in $centres || [llength [uncovered $group [list $centre] $plan]] == [llength $group]} {
      set points [lmap point $points { expr {$point in $group ? [continue] : $point} }]
      incr left_out [llength $group]
      continue
    }
    lappend centres $centre
  }
  puts "spares: [llength $centres] clusters on legal places, [llength [uncovered $logic $centres $near]] logic cells beyond [dict get $rule near] um, $left_out points left to the far limit"
}

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------

proc tie_net {cluster level index} {
  global block
  set name spare_${cluster}_${level}_$index
  set net [$block findNet $name]
  expr {$net eq "NULL" ? [odb::dbNet_create $block $name] : $net}
}

# Clusters in order from south-west, so that numbers follow the layout.
set keyed {}
foreach centre $centres {
  lassign $centre x y
  lappend keyed [list [expr {int($y / $tile)}] $x $y]
}
set centres [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lrange $entry 1 2 }]

set cluster 0
set dont_touch {}
set inserted 0
foreach centre $centres {
  lassign $centre cx cy
  set place [find_place $cx $cy]
  if {$place eq ""} { error "spares: no free place near ([expr {$cx / $to_dbu}], [expr {$cy / $to_dbu}]) um" }
  lassign $place x0 y0
  lappend taken [list $x0 $y0 [expr {$x0 + $cluster_width}] [expr {$y0 + 2 * $row_height}]]

  set inst_of {}
  for {set row 0} {$row < 2} {incr row} {
    set y [expr {$y0 + $row * $row_height}]
    set orient [row_at $x0 [expr {$x0 + $cluster_width}] $y]
    set x $x0
    foreach entry [lindex $rows_of_cluster $row] {
      lassign $entry cell n tie
      set name spare_${cluster}_[string range $cell 7 end]_$n
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict set inst_of $cell,$n $inst
      set x [expr {$x + [dict get $width_of $cell]}]
      incr inserted
    }
  }

  # Tied inputs, in mix order, tie_loads to a tie cell
  set index 0
  foreach input $low_inputs {
    lassign $input cell n pin
    [[dict get $inst_of $cell,$n] findITerm $pin] connect [tie_net $cluster low [expr {$index / $loads}]]
    incr index
  }
  set index 0
  foreach input $high_inputs {
    lassign $input cell n pin
    [[dict get $inst_of $cell,$n] findITerm $pin] connect [tie_net $cluster high [expr {$index / $loads}]]
    incr index
  }
  for {set n 0} {$n < $low_ties} {incr n} {
    [[dict get $inst_of sg13g2_tielo,$n] findITerm L_LO] connect [tie_net $cluster low $n]
  }
  for {set n 0} {$n < $high_ties} {incr n} {
    [[dict get $inst_of sg13g2_tiehi,$n] findITerm L_HI] connect [tie_net $cluster high $n]
  }

  # Spare registers on the nearest domain's root and the scan enable
  dict for {key inst} $inst_of {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      lassign [$inst getLocation] x y
      [$inst findITerm CLK] connect [dict get $root_net [nearest_domain $x $y]]
      [$inst findITerm SCE] connect $scan_enable
    } else {
      lappend dont_touch [$inst getName]
    }
  }
  incr cluster
}
global_connect

foreach name $dont_touch { set_dont_touch [get_cells $name] }
puts "spares: $inserted cells in $cluster clusters, [llength $dont_touch] dont_touch, [expr {$cluster_width / double($to_dbu)}] um wide"
