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
  # Extracted wires read slower than the routing estimate, and one weak
  # driver on a 450 um net broke the slow corner's slew limit by 30% once
  # extracted, so slew and load are repaired with margin.
  repair_design -slew_margin 30 -cap_margin 20
  # The hold margin covers the step from routing estimates to extracted
  # wires. At 0.03 ns an SRAM data input read -1 ps at the fast corner once
  # extracted.
  repair_timing -setup_margin 0.05 -hold_margin 0.08

  # SRAM inputs
  # The routing estimate reads hold into the SRAMs (0.36 ns of hold time at
  # the fast corner) up to 0.15 ns better than the extracted wires do. Every
  # macro input still under the wider margin in any scene gets a delay cell
  # ahead of it, where its setup slack leaves room for one.
  set macro_hold_margin 0.25
  set macro_setup_room  1.0
  set macro_delay_cell  sg13g2_dlygate4sd2_1
  unset_dont_use $macro_delay_cell
  set block   [ord::get_db_block]
  set delayed {}
  foreach mode $modes {
    foreach corner $corners {
      set ends [find_timing_paths -path_delay min -scenes ${mode}_$corner -group_path_count 2000 \
        -endpoint_path_count 1 -slack_max $macro_hold_margin]
      foreach end $ends {
        set pin  [$end pin]
        set name [get_full_name $pin]
        if {$name in $delayed} continue
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
        set setup [find_timing_paths -path_delay max -to $pin -group_path_count 1]
        if {[llength $setup] && [[lindex $setup 0] slack] * 1e9 < $macro_setup_room} continue
        insert_buffer -buffer_cell $macro_delay_cell -load_pins $pin -buffer_name macro_hold -net_name macro_hold
        lappend delayed $name
      }
    }
  }
  puts "route: [llength $delayed] SRAM inputs under $macro_hold_margin ns of hold given a delay cell"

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

  # A level with decoupling places its decap cells here, ahead of the
  # router (FLOW_DECAP).
  if {[info exists ::env(FLOW_DECAP)] && $::env(FLOW_DECAP) ne ""} {
    source flow/decap.tcl
    place_decap
  }

  detailed_route -output_drc $out_dir/5_2_route_drc.rpt -verbose 1

  report_wire_length -summary -detailed_route
  check_antennas -report_file $out_dir/5_2_antenna.rpt

  write_db  $out_dir/5_2_route.odb
  write_def $out_dir/5_2_route.def
}
