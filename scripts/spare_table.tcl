# ============================================================================
# spare_table.tcl    Spare cell table from the routed DEF
# ============================================================================

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set fifo_macro   RM_IHPSG13_2P_1024x32_c2_bm_bist
set egress_macro RM_IHPSG13_1P_512x64_c2_bm_bist

set def_path   $::env(SPARE_DEF)
set table_path $::env(SPARE_TABLE)
if {![file readable $def_path]} {
  puts "spare table: FAIL, cannot read $def_path"
  exit 1
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro [list $fifo_macro $egress_macro] {
  set view $platform/lef/$macro.lef
  if {![file exists $view]} { set view $kit/sg13g2_sram/lef/$macro.lef }
  read_lef $view
}
read_def $def_path

set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return ""
}

proc output_of {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return NULL
}

proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} [[$inst getMaster] getName]
}

proc is_scan_input {term} {
  set pin [[$term getMTerm] getName]
  expr {$pin eq "SCD" || ($pin eq "D" && [[$term getInst] findITerm GATE_N] ne "NULL")}
}

# ----------------------------------------------------------------------------
# Clock roots
# ----------------------------------------------------------------------------

# The shift-mode muxes behind scan_clk's port buffer, named for their
# domain. The tree step puts delay chains of inverters ahead of some.
set root_domain {}
set pending [list [[$block findBTerm scan_clk] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] && [[output_of $inst] getNet] ne "NULL"} {
      lappend pending [[output_of $inst] getNet]
    } elseif {[regexp {u_(\w+)_root} [$inst getName] -> domain]} {
      dict set root_domain [$inst getName] $domain
    }
  }
}
set clock_of_domain {sys sys_clk cfg cfg_clk ing ing_clk strip smp_clk_s wide smp_clk_w}

proc clock_of {inst} {
  global root_domain clock_of_domain
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 500 && $net ne "NULL"} {incr step} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set cell [$driver getInst]
    if {[dict exists $root_domain [$cell getName]]} { return [dict get $clock_of_domain [dict get $root_domain [$cell getName]]] }
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  return -
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# The next scan input behind a net, through buffers and delay cells
proc scan_successor {net} {
  set seen {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      if {[is_scan_input $term]} { return [$term getInst] }
      set inst [$term getInst]
      if {[is_repeater $inst] && [[output_of $inst] getNet] ne "NULL"} { lappend pending [[output_of $inst] getNet] }
    }
  }
  return ""
}

# Positions count flops and lockup latches from scan_in, from 0, as the
# stitch's scan_chains.txt does.
set place_in_chain {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  while {$net ne "NULL"} {
    set next [scan_successor $net]
    if {$next eq "" || [dict exists $place_in_chain $next]} break
    dict set place_in_chain $next [list $chain $position]
    incr position
    set net [[$next findITerm Q] getNet]
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set def_orient {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}

# With SPARE_USE=1 each spare also shows its use: a gate or buffer is taken
# when its output has a load, a register when its data input leaves the
# tie, a diode when its pin has a net; the net it drives or serves follows.
set with_use [expr {[info exists ::env(SPARE_USE)] && $::env(SPARE_USE)}]

proc tie_driven {net} {
  if {$net eq "NULL"} { return 1 }
  set driver [driver_of $net]
  if {$driver eq ""} { return 0 }
  regexp {^sg13g2_tie(lo|hi)$} [[[$driver getInst] getMaster] getName]
}

proc spare_use {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_tie(lo|hi)$} $master]} {
    set net [[output_of $inst] getNet]
    set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
    return [list tie [expr {$net eq "NULL" ? "-" : [$net getName]}] $loads]
  }
  if {[string match sg13g2_antenna* $master]} {
    set net [[$inst findITerm A] getNet]
    return [list [expr {$net eq "NULL" ? "free" : "taken"}] [expr {$net eq "NULL" ? "-" : [$net getName]}] 0]
  }
  if {[$inst findITerm SCD] ne "NULL"} {
    set d [[$inst findITerm D] getNet]
    set q [[$inst findITerm Q] getNet]
    set loads [expr {$q eq "NULL" ? 0 : [llength [$q getITerms]] - 1}]
    return [list [expr {[tie_driven $d] ? "free" : "taken"}] [expr {$q eq "NULL" ? "-" : [$q getName]}] $loads]
  }
  set out [output_of $inst]
  set net [$out getNet]
  set loads 0
  if {$net ne "NULL"} {
    foreach term [$net getITerms] { if {[$term isInputSignal]} { incr loads } }
    incr loads [llength [$net getBTerms]]
  }
  return [list [expr {$loads ? "taken" : "free"}] [expr {$net eq "NULL" ? "-" : [$net getName]}] $loads]
}
set rows {}
set unnamed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp {^spare_(\d+)_\w+_\d+$} $name -> cluster]} {
    lappend unnamed $name
    continue
  }
  lassign [$inst getLocation] x y
  set clock -
  set chain -
  set position -
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    set clock [clock_of $inst]
    if {[dict exists $place_in_chain $inst]} { lassign [dict get $place_in_chain $inst] chain position }
  }
  set row [list $name [[$inst getMaster] getName] [scan $cluster %d] [format %.3f [expr {$x * $to_um}]] \
    [format %.3f [expr {$y * $to_um}]] [dict get $def_orient [$inst getOrient]] $clock $chain $position]
  if {$with_use} { lappend row {*}[spare_use $inst] }
  lappend rows $row
}
if {[llength $unnamed]} {
  puts "spare table: FAIL, [llength $unnamed] spare names do not parse, such as [lrange $unnamed 0 2]"
  exit 1
}
if {![llength $rows]} {
  puts "spare table: FAIL, no spare cells in $def_path"
  exit 1
}

file mkdir [file dirname $table_path]
set channel [open $table_path.new w]
puts $channel "# Generated by scripts/spare_table.tcl from the routed DEF. Do not edit."
set columns {instance cell cluster x_um y_um orientation clock chain position}
if {$with_use} { lappend columns use net loads }
puts $channel [join $columns "\t"]
foreach row [lsort -integer -index 2 [lsort -dictionary -index 0 $rows]] {
  puts $channel [join $row "\t"]
}
close $channel
file rename -force $table_path.new $table_path
puts "spare table: [llength $rows] spares written to $table_path"
