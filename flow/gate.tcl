# ============================================================================
# gate.tcl    Placed-design gates for one mode
# ============================================================================

source flow/setup.tcl

set mode     [file rootname [file tail $mode_sdc]]
set failures {}
set block    [ord::get_db_block]

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

# The timer lists endpoints that only a set_max_delay bounds (the reset
# synchronisers' first stages), so each listed one is looked up again.
with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints }
set listed false
foreach line [split $setup_report "\n"] {
  if {[string match "*unconstrained endpoints*" $line]} { set listed true; continue }
  if {!$listed || ![string match "  *" $line]} { set listed false; continue }
  set endpoint [string trim $line]
  set objects [concat [get_pins -quiet $endpoint] [get_ports -quiet $endpoint]]
  set path_report ""
  if {[llength $objects]} {
    with_output_to_variable path_report { report_checks -to $objects -format end }
  }
  if {[string match "*No paths found*" $path_report] || $path_report eq ""} {
    lappend failures "unconstrained endpoint $endpoint"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# A box lies within the L-shaped die if its corners do and no corner of the
# die lies strictly inside it.
proc inside_outline {box outline} {
  foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMin] [$box xMin] [$box yMax] [$box xMax] [$box yMax]] {
    if {![point_inside $x $y $outline]} { return false }
  }
  foreach point $outline {
    lassign $point x y
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { return false }
  }
  return true
}

proc point_inside {x y outline} {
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

set core [$block getCoreArea]
set outline [[$block getDieAreaPolygon] getPoints]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {![inside_outline $box $outline]} {
    lappend failures "macro $name leaves the L-shaped die"
  }
  lassign [$inst getOrigin] x y
  if {$x % 5 || $y % 5} { lappend failures "macro $name is off the manufacturing grid" }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}

if {[catch {check_placement -verbose} message]} {
  lappend failures "placement is not legal: $message"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$term getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$term getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply net $net is broken: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set result [open $out_dir/gate_$mode.txt w]
foreach failure [lrange $failures 0 49] { puts $result "FAIL $mode: $failure" }
puts $result "gate $mode: [llength $failures] failures"
close $result
if {[llength $failures]} { exit 1 }
