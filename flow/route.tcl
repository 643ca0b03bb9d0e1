# ============================================================================
# route.tcl    Global route, antenna repair and detailed route
# ============================================================================

set clock_tree_built 1
source flow/setup.tcl

set step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "global"}]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

if {$step eq "global"} {
  set block  [ord::get_db_block]
  set die    [$block getDieArea]

  # Notch pins
  # The router's check takes the notch for an obstruction and marks every
  # pin that touches an inner face of the L as a short. Each such pin is
  # moved 0.3 um into the die, more than the spacing of Metal2 and Metal3.
  set pin_clearance [expr {round(0.3 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set inner_corners {}
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
      lappend inner_corners $x $y
    }
  }
  set moved_pins 0
  foreach {corner_x corner_y} $inner_corners {
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set shift_x 0
          set shift_y 0
          if {[$box yMax] == $corner_y && [$box xMin] >= $corner_x} { set shift_y -$pin_clearance }
          if {[$box xMax] == $corner_x && [$box yMin] >= $corner_y} { set shift_x -$pin_clearance }
          if {$shift_x == 0 && $shift_y == 0} continue
          set layer [$box getTechLayer]
          set bounds [list [expr {[$box xMin] + $shift_x}] [expr {[$box yMin] + $shift_y}] \
                           [expr {[$box xMax] + $shift_x}] [expr {[$box yMax] + $shift_y}]]
          odb::dbBox_destroy $box
          odb::dbBox_create $bpin $layer {*}$bounds
          incr moved_pins
        }
      }
    }
  }
  puts "route: $moved_pins pins moved off the notch faces"

  set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5

  # Metal1 holds the rails and the cells' pins, and Metal3 the access to
  # them, so the global route takes little of either. The vertical layers
  # keep most of their tracks, because the macros leave a single corridor for
  # every wire between the north and the south of the block.
  set_global_routing_layer_adjustment Metal1 0.65
  set_global_routing_layer_adjustment Metal2 0.3
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.05
  set_global_routing_layer_adjustment Metal5 0.15

  global_route -congestion_report_file $out_dir/5_1_congestion.rpt -verbose

  # Timing repair on the routes
  global_route -start_incremental
  estimate_parasitics -global_routing
  repair_design
  repair_timing -setup_margin 0.05 -hold_margin 0.03
  detailed_placement
  check_placement
  global_route -end_incremental -congestion_report_file $out_dir/5_1_congestion_repair.rpt

  # Antennas
  # The SRAMs' LEFs state their pins' antenna areas, so the check covers
  # the nets into them as well.
  estimate_parasitics -global_routing
  repair_antennas sg13g2_antennanp -ratio_margin 30
  check_placement
  global_connect

  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_design_area
  report_wire_length -summary -global_route
  check_antennas

  write_db  $out_dir/5_1_global_route.odb
  write_def $out_dir/5_1_global_route.def
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

if {$step eq "detail"} {
  set_thread_count $::env(ROUTE_THREADS)

  detailed_route -output_drc $out_dir/5_2_route_drc.rpt -verbose 1

  report_wire_length -summary -detailed_route
  check_antennas -report_file $out_dir/5_2_antenna.rpt

  write_db  $out_dir/5_2_route.odb
  write_def $out_dir/5_2_route.def
}
