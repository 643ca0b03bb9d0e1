# ============================================================================
# path_classes.tcl    Failing setup paths of a layout, grouped by class
# ============================================================================
# Times one database in one mode at one corner and lists every failing
# endpoint by class: the launching and capturing clocks, the start (a port,
# a macro pin or a register) and the end register, each with its unit and
# base name (bit indices and macro numbers folded). Prints one line a class
# with its count and worst slack, worst first.
#
#   CLASS_DB      database (.odb)
#   CLASS_SPEF    extracted parasitics of the corner, or empty for placement
#                 estimates
#   CLASS_TREE    1 where the database holds a clock tree
#   CLASS_FROM    pins the listed paths must start at (optional)
#   CLASS_SDC     the mode's constraint file
#   CLASS_CORNER  slow, typ or fast (default slow)
#   CLASS_OUT     report file
#   CLASS_LIMIT   slack under which an endpoint is listed (default 0)
#   CLASS_THREADS thread count (default 4)

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner   [expr {[info exists ::env(CLASS_CORNER)] ? $::env(CLASS_CORNER) : "slow"}]
set limit    [expr {[info exists ::env(CLASS_LIMIT)] ? $::env(CLASS_LIMIT) : 0.0}]
set threads  [expr {[info exists ::env(CLASS_THREADS)] ? $::env(CLASS_THREADS) : 4}]
set_thread_count $threads

array set cell_corner  {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set macro_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

proc view_of {kind name} {
  global kit platform
  set own $platform/$kind/$name
  expr {[file exists $own] ? $own : "$kit/sg13g2_sram/$kind/$name"}
}

set macros {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros { read_lef [view_of lef $macro.lef] }
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach macro $macros { read_liberty [view_of lib ${macro}_$macro_corner($corner).lib] }
read_db $::env(CLASS_DB)

# A placed database has no tree yet, so its clocks stay ideal unless
# CLASS_TREE is 1.
set clock_tree_built [expr {[info exists ::env(CLASS_TREE)] && $::env(CLASS_TREE) eq "1"}]
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
  set clock_tree_built 1
  read_spef $::env(CLASS_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
read_sdc $::env(CLASS_SDC)

# A name's class: bit indices, register suffixes and unit numbers folded.
proc fold {name} {
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub {\$_[A-Z_]+_$} $name {} name
  regsub -all {\.(ram|bank|lane)[0-9]+\.} $name {.\1*.} name
  regsub -all {_[0-9]+_$} $name {_*_} name
  return $name
}

proc start_of {pin} {
  if {[get_property $pin is_port]} { return "port [fold [get_full_name $pin]]" }
  set cell [get_cells -of_objects $pin]
  set ref [get_property $cell ref_name]
  set kind [expr {[string match RM_* $ref] ? "macro" : "reg"}]
  return "$kind [fold [get_full_name $cell]]"
}

proc end_of {pin} {
  if {[get_property $pin is_port]} { return "port [fold [get_full_name $pin]]" }
  return "reg [fold [get_full_name [get_cells -of_objects $pin]]]"
}

# CLASS_FROM, where set, keeps the paths that start at those pins.
set from {}
if {[info exists ::env(CLASS_FROM)] && $::env(CLASS_FROM) ne ""} {
  set from [list -from [get_pins $::env(CLASS_FROM)]]
}
set ends [find_timing_paths -path_delay max {*}$from -group_path_count 200000 -endpoint_path_count 1 -slack_max $limit]
array set count {}
array set worst {}
set total 0
foreach end $ends {
  set start  [start_of [$end startpoint]]
  set finish [end_of [$end pin]]
  set launch  [$end startpoint_clock]
  set capture [$end endpoint_clock]
  set launch  [expr {$launch ne "NULL" && $launch ne "" ? [get_name $launch] : "none"}]
  set capture [expr {$capture ne "NULL" && $capture ne "" ? [get_name $capture] : "none"}]
  set key "$launch>$capture | $start -> $finish"
  set slack [expr {[$end slack] * 1e9}]
  incr count($key)
  if {![info exists worst($key)] || $slack < $worst($key)} { set worst($key) $slack }
  incr total
}

set rows {}
foreach key [array names count] { lappend rows [list $worst($key) $count($key) $key] }
set rows [lsort -real -index 0 $rows]

set report [open $::env(CLASS_OUT) w]
puts $report "# [file tail $::env(CLASS_SDC)] at $corner, [llength $ends] endpoints under $limit ns in [llength $rows] classes"
puts $report [format "%9s %6s  %s" worst count class]
foreach row $rows {
  lassign $row slack number key
  puts $report [format "%9.3f %6d  %s" $slack $number $key]
}
puts $report "setup_wns [sta::format_time [sta::worst_slack_cmd max] 3]"
puts $report "setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
close $report
puts "path classes: $total endpoints in [llength $rows] classes, written to $::env(CLASS_OUT)"
