# ============================================================================
# decap.tcl    Decap cells in the free sites and room for later cells
# ============================================================================

set decap_cells  {sg13g2_decap_8 sg13g2_decap_4}
set decap_prefix DECAP_

# Decap cells fill every gap of four sites or more ahead of detailed
# routing, so that the router sees their Metal1, the widest first. The
# gaps left take plain fill after routing. The placer's own filler command
# stops at a gap that no given cell fits, so the gaps are filled here.
proc place_decap {} {
  global decap_cells decap_prefix
  set block  [ord::get_db_block]
  set masters [lmap name $decap_cells { [ord::get_db] findMaster $name }]

  # Occupied spans of each row, by the row's lower edge
  set rows [$block getRows]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box yMax] - [$box yMin] <= $row_height} {
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
      continue
    }
    foreach row $rows {
      set row_box [$row getBBox]
      if {[$box yMax] <= [$row_box yMin] || [$box yMin] >= [$row_box yMax]} continue
      dict lappend taken [$row_box yMin] [list [$box xMin] [$box xMax]]
    }
  }

  set count 0
  foreach row $rows {
    set row_box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set origin_x [lindex [$row getOrigin] 0]
    set spans [expr {[dict exists $taken [$row_box yMin]] ? [dict get $taken [$row_box yMin]] : {}}]
    lappend spans [list [$row_box xMax] [$row_box xMax]]
    set x [$row_box xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$high <= [$row_box xMin]} continue
      if {$low > [$row_box xMax]} { set low [$row_box xMax] }
      # The gap from x to low, in whole sites
      set start [expr {$origin_x + (($x - $origin_x + $site_width - 1) / $site_width) * $site_width}]
      foreach master $masters {
        set width [$master getWidth]
        while {$start + $width <= $low} {
          set inst [odb::dbInst_create $block $master ${decap_prefix}$count]
          $inst setOrient [$row getOrient]
          $inst setLocation $start [$row_box yMin]
          $inst setPlacementStatus PLACED
          incr count
          set start [expr {$start + $width}]
        }
      }
      if {$high > $x} { set x $high }
      if {$x >= [$row_box xMax]} break
    }
  }
  global_connect
  puts "decap: $count cells placed"
}

# A step that adds or resizes cells on the routed layout first removes the
# decap cells around each of them, two rows above and below and the given
# margin to each side, so that legalization finds room beside it. Removing a
# decap cell leaves the wires beside it clean, where placing one would not.
proc clear_decap_around {insts margin_um} {
  global decap_prefix
  set block  [ord::get_db_block]
  set margin [expr {round($margin_um * [$block getDbUnitsPerMicron])}]
  set first_row  [lindex [$block getRows] 0]
  set row_height [[$first_row getSite] getHeight]
  set row_base   [lindex [$first_row getOrigin] 1]

  set decap_by_row {}
  foreach inst [$block getInsts] {
    if {![string match ${decap_prefix}* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    dict lappend decap_by_row $y $inst
  }

  set removed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x_low  [expr {[$box xMin] - $margin}]
    set x_high [expr {[$box xMax] + $margin}]
    set row_y [expr {$row_base + round(double([$box yMin] - $row_base) / $row_height) * $row_height}]
    foreach y [lmap step {-2 -1 0 1 2} { expr {$row_y + $step * $row_height} }] {
      if {![dict exists $decap_by_row $y]} continue
      set kept {}
      foreach decap [dict get $decap_by_row $y] {
        set decap_box [$decap getBBox]
        if {[$decap_box xMax] > $x_low && [$decap_box xMin] < $x_high} {
          lappend removed $decap
        } else {
          lappend kept $decap
        }
      }
      dict set decap_by_row $y $kept
    }
  }
  foreach decap $removed { odb::dbInst_destroy $decap }
  puts "decap: [llength $removed] cells removed around [llength $insts] new or resized cells"
}
