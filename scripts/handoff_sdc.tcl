# ============================================================================
# handoff_sdc.tcl    Stand-alone hand-off SDC of one mode
# ============================================================================

set design      pelister_ctm
set mode        $::env(HANDOFF_MODE)
set target_file $::env(HANDOFF_SDC)
set spef_dir    $::env(HANDOFF_SPEF_DIR)
set released    [expr {[info exists ::env(HANDOFF_RELEASED)] ? $::env(HANDOFF_RELEASED) : ""}]
set sdc_dir     [file normalize [expr {[info exists ::env(HANDOFF_SDC_DIR)] ? $::env(HANDOFF_SDC_DIR) : "constraints"}]]
set kit         $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform    $::env(FLOW_HOME)/platforms/ihp-sg13g2

set fifo_macro    RM_IHPSG13_2P_1024x32_c2_bm_bist
set egress_macro  RM_IHPSG13_1P_512x64_c2_bm_bist

set_thread_count $::env(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Libraries, layout and parasitics of every corner
# ----------------------------------------------------------------------------

proc view_of {kind name} {
  global kit platform
  set own $platform/$kind/$name
  expr {[file exists $own] ? $own : "$kit/sg13g2_sram/$kind/$name"}
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro [list $fifo_macro $egress_macro] {
  read_lef [view_of lef $macro.lef]
}

array set corner_views {
  slow  {slow_1p08V_125C slow_1p08V_125C}
  typ   {typ_1p20V_25C   typ_1p20V_25C}
  fast  {fast_1p32V_m40C fast_1p32V_m55C}
}
set corners {slow typ fast}
foreach corner $corners {
  lassign $corner_views($corner) cell_view macro_view
  set libraries($corner) [list $platform/lib/sg13g2_stdcell_$cell_view.lib]
  foreach macro [list $fifo_macro $egress_macro] {
    lappend libraries($corner) [view_of lib ${macro}_$macro_view.lib]
  }
  foreach library $libraries($corner) { read_liberty $library }
}

read_db $::env(FLOW_START)

# The reference pin of each port budget is chosen with all three corners
# loaded, so that one pin lies near the mean arrival at every corner.
set_mode $mode
foreach corner $corners {
  read_spef -name $corner $spef_dir/${design}_$corner.spef
  define_scene $corner -mode $mode -liberty $libraries($corner) -spef $corner
}

# ----------------------------------------------------------------------------
# Writing resolved commands
# ----------------------------------------------------------------------------

namespace eval handoff {
  variable lines     {}
  variable section   {}
  variable comment   {}
  variable reasoned  0
  variable quiet     0
  variable new_group 0
  variable constraint_commands {
    create_clock create_generated_clock set_clock_uncertainty set_propagated_clock
    set_case_analysis set_driving_cell set_load set_timing_derate
    set_input_delay set_output_delay set_max_delay set_false_path set_multicycle_path
  }
  variable exception_commands {
    create_generated_clock set_case_analysis set_max_delay set_false_path set_multicycle_path
  }
}

# Names of a port list, with whole buses folded into NAME[*]
proc handoff::port_names {ports} {
  set names [lsort -dictionary [lmap port $ports { get_full_name $port }]]
  foreach name $names {
    if {[regexp {^(.*)\[[0-9]+\]$} $name -> bus]} { dict incr bits $bus }
  }
  set folded {}
  foreach name $names {
    if {[regexp {^(.*)\[[0-9]+\]$} $name -> bus]} {
      if {[dict get $bits $bus] == [llength [get_ports "$bus\[*\]"]]} {
        if {"$bus\[*\]" ni $folded} { lappend folded "$bus\[*\]" }
        continue
      }
    }
    lappend folded $name
  }
  return $folded
}

proc handoff::same_names {objects reference} {
  expr {[lsort [lmap item $objects { get_full_name $item }]] eq [lsort [lmap item $reference { get_full_name $item }]]}
}

# One argument as SDC text; lists of timer objects become queries by name.
proc handoff::text_of {value} {
  if {[llength $value] == 0} { return "{}" }
  set kinds [lsort -unique [lmap item $value {
    expr {[regexp {^_[0-9a-f]+_p_(\w+)$} $item -> kind] ? $kind : ""}
  }]]
  switch -- [join $kinds ,] {
    Port {
      if {[same_names $value [all_inputs]]}  { return {[all_inputs]} }
      if {[same_names $value [all_outputs]]} { return {[all_outputs]} }
      return "\[get_ports {[join [port_names $value]]}\]"
    }
    Pin {
      return "\[get_pins {[join [lsort -dictionary [lmap pin $value { get_full_name $pin }]]]}\]"
    }
    Instance {
      return "\[get_cells {[join [lsort -dictionary [lmap cell $value { get_full_name $cell }]]]}\]"
    }
    Net {
      return "\[get_nets {[join [lsort -dictionary [lmap net $value { get_full_name $net }]]]}\]"
    }
    Clock {
      return "\[get_clocks {[join [lsort -dictionary [lmap clock $value { get_name $clock }]]]}\]"
    }
    "" {
      if {[llength $value] == 1 && ![regexp {[\s\[\]\{\}\$;"\\]} $value]} { return $value }
      return "{$value}"
    }
  }
  error "handoff: cannot write an argument of kind $kinds"
}

proc handoff::emit {command arguments} {
  variable lines
  variable section
  variable comment
  variable reasoned
  variable new_group
  variable exception_commands
  if {[llength $section]} {
    lappend lines "" "# [string repeat - 76]" [lindex $section 0] "# [string repeat - 76]"
    foreach line [lrange $section 1 end] { lappend lines $line }
    lappend lines ""
    set section {}
    set new_group 0
  }
  if {$new_group} {
    lappend lines ""
    set new_group 0
  }
  foreach line $comment { lappend lines $line }
  set comment {}
  set words [list $command]
  foreach argument $arguments { lappend words [text_of $argument] }
  if {$command in $exception_commands && !$reasoned} {
    error "handoff: no written reason for '[join $words " "]' in [info script]"
  }
  lappend lines [join $words " "]
}

foreach command $handoff::constraint_commands {
  rename ::$command ::handoff::original_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    if {!$::handoff::quiet} { ::handoff::emit COMMAND $args }
    incr ::handoff::quiet
    try {
      ::handoff::original_COMMAND {*}$args
    } finally {
      incr ::handoff::quiet -1
    }
  }]
}

# ----------------------------------------------------------------------------
# Reading the mode's constraints
# ----------------------------------------------------------------------------

# A file is run a command at a time, so that the comment block above each
# command, or above the Tcl that computes its objects, goes with what it
# writes. A blank line ends a group. A group that writes nothing passes its
# comment to the next group that has none.
proc handoff::run_file {path} {
  variable section
  variable comment
  variable reasoned

  set source [open $path r]
  set lines [split [read $source] "\n"]
  close $source

  set saved_script [info script]
  info script $path
  set block {}
  set carried {}
  set command ""
  foreach line $lines {
    if {$command ne ""} {
      append command "\n" $line
      if {![complete $command]} continue
    } elseif {[string trim $line] eq ""} {
      if {[llength $block]} { set carried [take_block $block $carried] }
      set block {}
      set reasoned 0
      set ::handoff::new_group 1
      continue
    } elseif {[string match "#*" [string trim $line]]} {
      lappend block $line
      continue
    } else {
      set command $line
      if {![complete $command]} continue
    }

    if {[llength $block]} {
      set carried [take_block $block {}]
      set reasoned [expr {[llength $carried] > 0}]
      set block {}
    } elseif {[llength $carried]} {
      set reasoned 1
    }
    set comment $carried
    set before [llength $::handoff::lines]
    uplevel #0 $command
    if {[llength $::handoff::lines] > $before} {
      set carried {}
    }
    set command ""
  }
  info script $saved_script
}

proc handoff::complete {command} {
  expr {[info complete $command] && ![regexp {\\$} $command]}
}

# A ruled title becomes the pending section, with any text below it; file
# banners are dropped. What remains is the group's comment.
proc handoff::take_block {block carried} {
  variable section
  set rule {^#\s*[-=]{20,}$}
  if {[regexp $rule [lindex $block 0]]} {
    if {[regexp {^#\s*=} [lindex $block 0]]} { return $carried }
    set section [concat [list [lindex $block 1]] [lrange $block 3 end]]
    return {}
  }
  return $block
}

rename ::source ::handoff::original_source
proc ::source {args} {
  set path [file normalize [lindex $args end]]
  if {[string match $::sdc_dir/* $path]} {
    ::handoff::run_file $path
  } else {
    incr ::handoff::quiet
    try {
      uplevel #0 [list ::handoff::original_source {*}$args]
    } finally {
      incr ::handoff::quiet -1
    }
    ::handoff::quiet_helper at_mean_arrival
    ::handoff::keep_released
  }
}

# A later release keeps the reference pins of the released file while each
# stays within 5 ps of its clock's mean arrival at every corner, so that an
# ECO that moves the trees by a few picoseconds leaves the budgets as the
# chip has them.
proc handoff::keep_released {} {
  variable kept
  if {$::released eq "" || [info exists kept] || [info commands ::at_mean_arrival] eq ""} return
  set kept {}
  set channel [open $::released]
  set text [read $channel]
  close $channel
  foreach {-> clock pin} [regexp -all -inline {\-clock (\S+) -reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set kept $clock $pin
  }
  rename ::at_mean_arrival ::handoff::fresh_at_mean_arrival
  proc ::at_mean_arrival {clock} {
    set words [::handoff::fresh_at_mean_arrival $clock]
    if {![dict exists $::handoff::kept $clock]} { return $words }
    set name [dict get $::handoff::kept $clock]
    set off_ps 1e9
    dict for {corner pins} [::clock_arrival::sinks $clock] {
      set mean [::clock_arrival::mean $pins]
      set found 0
      dict for {pin time} $pins {
        if {[get_full_name $pin] ne $name} continue
        set found 1
        set gap [expr {abs($time - $mean) * 1000.0}]
        set off_ps [expr {$off_ps == 1e9 ? $gap : max($off_ps, $gap)}]
      }
      if {!$found} { set off_ps 1e9 }
    }
    puts [format "handoff sdc: %s keeps %s, %.1f ps from the mean" $clock $name $off_ps]
    if {$off_ps > 5.0} { return $words }
    return [list -clock $clock -reference_pin [get_pins $name]]
  }
}

# The helper's own timing commands must not reach the hand-off file.
proc handoff::quiet_helper {name} {
  if {[info commands ::$name] eq "" || [info commands ::handoff::original_$name] ne ""} return
  rename ::$name ::handoff::original_$name
  proc ::$name {args} [string map [list NAME $name] {
    incr ::handoff::quiet
    try {
      ::handoff::original_NAME {*}$args
    } finally {
      incr ::handoff::quiet -1
    }
  }]
}

# The helper's budget reference is kept as the pin that it chose.
set clock_tree_built 1
::handoff::run_file $sdc_dir/$mode.sdc

# ----------------------------------------------------------------------------
# Hand-off file
# ----------------------------------------------------------------------------

# No date, host or tool version goes into the file, so that the same
# database always gives the same bytes.
set sdc_label [expr {[info exists ::env(HANDOFF_SDC_DIR)] ? $::env(HANDOFF_SDC_DIR) : "constraints"}]
set banner "# [file tail $target_file]    Generated by scripts/handoff_sdc.tcl from $sdc_label/$mode.sdc"
set header [list \
  "# [string repeat = 76]" \
  $banner \
  "# [string repeat = 76]" \
  "# The file reads no other. Port budgets count from the clock pin of the" \
  "# register nearest its clock's mean arrival at the slow, typical and fast" \
  "# corners of the routed layout (-reference_pin). Clocks are propagated." \
  "" \
  "current_design $design"]
set target [open $target_file w]
fconfigure $target -translation lf
puts $target [join [concat $header $::handoff::lines] "\n"]
close $target
puts "handoff sdc: $mode, [llength $::handoff::lines] lines to $target_file"
