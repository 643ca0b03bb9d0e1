# ============================================================================
# max_delay_report.tcl    Longest path of each crossing and reset bound
# ============================================================================
# Times the routed layout in one mode at the slow corner and reports, for
# each clock pair that a crossing bound covers and for each reset port, the
# longest path with its arrival and slack. A negative slack or a bound with
# no path fails. MAXDELAY_BOUND, where set, replaces every bound by that
# value, to show that the report fails.
#
#   MAXDELAY_DB, MAXDELAY_SPEF, MAXDELAY_SDC, MAXDELAY_OUT

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count 4

proc view_of {kind name} {
  global kit platform
  set own $platform/$kind/$name
  expr {[file exists $own] ? $own : "$kit/sg13g2_sram/$kind/$name"}
}

set macros {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros { read_lef [view_of lef $macro.lef] }
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros { read_liberty [view_of lib ${macro}_slow_1p08V_125C.lib] }
read_db $::env(MAXDELAY_DB)

set clock_tree_built 1
read_spef $::env(MAXDELAY_SPEF)
read_sdc $::env(MAXDELAY_SDC)

# Crossing pairs of the functional constraints
set pairs {
  {ing_clk sys_clk} {sys_clk ing_clk} {ing_clk cfg_clk} {sys_clk smp_clk_s}
  {smp_clk_s smp_clk_w} {smp_clk_w smp_clk_s} {smp_clk_s sys_clk} {smp_clk_w sys_clk}
}
set resets {rst_sys_n rst_cfg_n rst_ing_n}

if {[info exists ::env(MAXDELAY_BOUND)] && $::env(MAXDELAY_BOUND) ne ""} {
  foreach pair $pairs {
    lassign $pair from to
    set_max_delay -ignore_clock_latency $::env(MAXDELAY_BOUND) -from [get_clocks $from] -to [get_clocks $to]
  }
  set_max_delay -ignore_clock_latency $::env(MAXDELAY_BOUND) -from [get_ports rst_*]
}

set report [open $::env(MAXDELAY_OUT) w]
set failed 0
proc longest {label ends} {
  global report failed
  if {![llength $ends]} {
    puts $report [format "%-28s %9s %9s %9s  %s" $label - - - "no path found"]
    set failed 1
    return
  }
  set end [lindex $ends 0]
  set slack [sta::format_time [$end slack] 3]
  set arrival [sta::format_time [$end data_arrival_time] 3]
  set required [sta::format_time [$end data_required_time] 3]
  set endpoint [get_full_name [$end pin]]
  if {$slack < 0} { set failed 1 }
  puts $report [format "%-28s %9s %9s %9s  %s" $label $arrival $required $slack $endpoint]
}

puts $report [format "%-28s %9s %9s %9s  %s" bound arrival required slack endpoint]
foreach pair $pairs {
  lassign $pair from to
  longest "$from to $to" [find_timing_paths -path_delay max -from [get_clocks $from] -to [get_clocks $to] -group_path_count 1]
}
foreach port $resets {
  longest "$port" [find_timing_paths -path_delay max -from [get_ports $port] -group_path_count 1]
}
close $report
puts "max delay report: [expr {$failed ? "FAIL" : "PASS"}], written to $::env(MAXDELAY_OUT)"
if {$failed} { exit 1 }
