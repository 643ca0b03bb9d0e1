# ============================================================================
# clock_report.tcl    Insertion delay and skew of every clock tree
# ============================================================================
# Measure: run in the place-and-route tool with CLOCK_DB (a database of
# that tool) or CLOCK_DEF, CLOCK_MODE (func_s, func_w or shift),
# CLOCK_CORNER (slow, typ or fast) and CLOCK_FIGURES (the file to write) set;
# CLOCK_SPEF is read where given, with @CORNER@ standing for the corner.
# Judge: tclsh scripts/clock_report.tcl FIGURES..., which prints the table
# and exits 1 if a slow-corner figure misses its target.

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Each can be set through the environment, as CLOCK_<NAME>.
set targets {
  insertion_sys      2.7
  insertion_cfg      2.7
  insertion_ing      3.0
  insertion_margin   0.1
  ing_mode_spread    0.3
  skew_limit         0.6
}
foreach {name value} $targets {
  set env_name CLOCK_[string toupper $name]
  set target($name) [expr {[info exists ::env($env_name)] ? $::env($env_name) : $value}]
}

# ----------------------------------------------------------------------------
# Measure one mode at one corner
# ----------------------------------------------------------------------------

proc measure {} {
  set mode   $::env(CLOCK_MODE)
  set corner $::env(CLOCK_CORNER)
  set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  array set views {
    slow  {slow_1p08V_125C slow_1p08V_125C}
    typ   {typ_1p20V_25C   typ_1p20V_25C}
    fast  {fast_1p32V_m40C fast_1p32V_m55C}
  }
  lassign $views($corner) cell_view macro_view

  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_liberty $platform/lib/sg13g2_stdcell_$cell_view.lib
  foreach macro {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    set view $platform/lef/$macro.lef
    if {![file exists $view]} { set view $kit/sg13g2_sram/lef/$macro.lef }
    read_lef $view
    set view $platform/lib/${macro}_$macro_view.lib
    if {![file exists $view]} { set view $kit/sg13g2_sram/lib/${macro}_$macro_view.lib }
    read_liberty $view
  }
  # The database keeps what the tree builder planned for its trunks, which
  # a DEF does not carry, so a placed tree is measured from the database.
  if {[info exists ::env(CLOCK_DB)] && $::env(CLOCK_DB) ne ""} {
    read_db $::env(CLOCK_DB)
  } else {
    read_def $::env(CLOCK_DEF)
  }

  set ::clock_tree_built 1
  read_sdc [expr {[info exists ::env(CLOCK_SDC_DIR)] ? $::env(CLOCK_SDC_DIR) : "constraints"}]/$mode.sdc
  source $platform/setRC.tcl
  # A routed layout has a SPEF for each corner, named with @CORNER@.
  if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef [string map [list @CORNER@ $corner] $::env(CLOCK_SPEF)]
  } else {
    estimate_parasitics -placement
  }

  # Sinks are the clock pins of registers, latches and SRAMs. A sink's
  # arrival is that of the rising clock edge, midway between early and late.
  set macro_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] \
    -filter "direction == input && name =~ *_CLK"]
  # Registers behind a register clock gate (any gate outside the clock and
  # reset unit), through the tree that the gate drives
  set gated {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]] || [string match u_clock_reset.* [$inst getName]]} continue
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set load [$term getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]]} {
          foreach output [$load getITerms] { if {[$output isOutputSignal]} { lappend nets [$output getNet] } }
        } else {
          dict set gated [string map {\\ {}} [$load getName]] 1
        }
      }
    }
  }

  set figures [open $::env(CLOCK_FIGURES) w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[get_property $clock is_virtual]} continue
    set times {}
    foreach pin [concat [all_registers -clock $name -clock_pins] $macro_clock_pins] {
      with_output_to_variable text [list report_arrival -digits 4 $pin]
      if {[regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        dict set times [get_full_name $pin] [expr {($early + $late) / 2.0}]
      }
    }
    if {![dict size $times]} continue
    set values [dict values $times]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set first [tcl::mathfunc::min {*}$values]
    set last  [tcl::mathfunc::max {*}$values]
    set behind_gates 0
    set spares 0
    foreach pin [dict keys $times] {
      if {[dict exists $gated [string map {\\ {}} [file dirname $pin]]]} { incr behind_gates }
      if {[string match spare_* [file dirname $pin]]} { incr spares }
    }
    puts $figures [format "%s %s %s %d %.4f %.4f %.4f %.4f %d %d" $mode $corner $name [llength $values] \
      $mean [expr {$last - $first}] $first $last $behind_gates $spares]
  }
  close $figures
}

# ----------------------------------------------------------------------------
# Judge
# ----------------------------------------------------------------------------

proc judge {files} {
  global target
  set rows {}
  foreach file $files {
    set channel [open $file]
    foreach line [split [string trim [read $channel]] "\n"] {
      if {$line ne ""} { lappend rows $line }
    }
    close $channel
  }
  if {![llength $rows]} {
    puts "clock report: no figures"
    exit 1
  }

  puts [format "%-7s %-5s %-10s %6s %6s %6s %9s %9s %9s %9s" mode corner clock sinks gated spare "mean(ns)" "skew(ns)" "first" "last"]
  set misses {}
  set ing {}
  set order {func_s 0 func_w 1 shift 2 slow 0 typ 1 fast 2}
  set keyed [lmap row $rows {
    list [dict get $order [lindex $row 0]] [lindex $row 2] [dict get $order [lindex $row 1]] $row
  }]
  foreach entry [lsort -index 0 -integer [lsort -index 1 [lsort -index 2 -integer $keyed]]] {
    set row [lindex $entry 3]
    lassign $row mode corner clock sinks mean skew first last gated spares
    if {$spares eq ""} { set spares 0 }
    puts [format "%-7s %-5s %-10s %6d %6d %6d %9.3f %9.3f %9.3f %9.3f" $mode $corner $clock $sinks $gated $spares $mean $skew $first $last]
    if {$corner ne "slow"} continue
    if {$skew > $target(skew_limit)} {
      lappend misses [format "%s %s skew %.3f ns over %.3f ns" $mode $clock $skew $target(skew_limit)]
    }
    set domain [lindex [split $clock _] 0]
    if {$mode ne "shift" && [info exists target(insertion_$domain)]} {
      set aim $target(insertion_$domain)
      if {abs($mean - $aim) > $target(insertion_margin)} {
        lappend misses [format "%s %s insertion %.3f ns, target %.3f +- %.3f ns" $mode $clock $mean $aim $target(insertion_margin)]
      }
    }
    if {$clock eq "ing_clk"} { dict set ing $mode $mean }
  }

  # Every clock with a target must have been measured.
  set seen [lmap row $rows { expr {[lindex $row 1] eq "slow" ? "[lindex $row 0] [lindex $row 2]" : [continue]} }]
  foreach {mode clock} {func_s sys_clk func_s cfg_clk func_s ing_clk func_w sys_clk func_w cfg_clk func_w ing_clk shift scan_clk} {
    if {"$mode $clock" ni $seen} { lappend misses "no slow-corner figure of $clock in $mode" }
  }
  if {[dict size $ing] == 2} {
    set spread [expr {abs([dict get $ing func_s] - [dict get $ing func_w])}]
    puts [format "ing_clk insertion differs by %.3f ns between func_s and func_w at the slow corner" $spread]
    if {$spread > $target(ing_mode_spread)} {
      lappend misses [format "ing_clk modes differ by %.3f ns, over %.3f ns" $spread $target(ing_mode_spread)]
    }
  }

  foreach miss $misses { puts "MISS $miss" }
  puts "clock report: [llength $misses] misses"
  if {[llength $misses]} { exit 1 }
}

if {[info exists ::env(CLOCK_MODE)]} {
  measure
} else {
  judge $argv
}
