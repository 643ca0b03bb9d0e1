# ============================================================================
# scan_port_slack.tcl    Worst slack of the scan ports
# ============================================================================
# Times the routed layout in one mode at one corner and writes the worst
# setup and hold slack from the scan inputs and to the scan outputs, with
# the flop at the other end. A report, with no pass bar of its own.
#
#   PORTS_DB, PORTS_SPEF, PORTS_SDC, PORTS_CORNER (slow or fast), PORTS_OUT

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count 4

proc view_of {kind name} {
  global kit platform
  set own $platform/$kind/$name
  expr {[file exists $own] ? $own : "$kit/sg13g2_sram/$kind/$name"}
}

array set views {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign $views($::env(PORTS_CORNER)) cell_view macro_view

set macros {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros { read_lef [view_of lef $macro.lef] }
read_liberty $platform/lib/sg13g2_stdcell_$cell_view.lib
foreach macro $macros { read_liberty [view_of lib ${macro}_$macro_view.lib] }
read_db $::env(PORTS_DB)

set clock_tree_built 1
read_spef $::env(PORTS_SPEF)
read_sdc $::env(PORTS_SDC)

# Worst path of each kind
set mode [file rootname [file tail $::env(PORTS_SDC)]]
set report [open $::env(PORTS_OUT) w]
foreach {label direction delay} {
  "scan_in setup"  -from max
  "scan_in hold"   -from min
  "scan_out setup" -to   max
  "scan_out hold"  -to   min
} {
  set ports [get_ports [expr {$direction eq "-from" ? "scan_in*" : "scan_out*"}]]
  set ends [find_timing_paths -path_delay $delay $direction $ports -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    puts $report [format "%-7s %-5s %-15s %8s  %s" $mode $::env(PORTS_CORNER) $label - "no path"]
    continue
  }
  set path [lindex $ends 0]
  set slack [sta::format_time [$path slack] 3]
  set far_end [expr {$direction eq "-from" ? [$path pin] : [$path startpoint]}]
  set port [expr {$direction eq "-from" ? [$path startpoint] : [$path pin]}]
  puts $report [format "%-7s %-5s %-15s %8s  %s %s" $mode $::env(PORTS_CORNER) $label $slack \
    [get_full_name $port] [get_full_name $far_end]]
}
close $report
puts "scan port slack: written to $::env(PORTS_OUT)"
