# ============================================================================
# synthesize.tcl    Synthesis of pelister_ctm with gatesyn
# ============================================================================
# gatesyn tools/synthesize.tcl OUT_DIR FILE_LIST INCLUDE_LIST MODE_SDC THREADS

lassign $argv out_dir file_list include_list sdc_file threads

set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2

# The views that sign-off reads: the platform's, and the kit's where the
# platform has none.
proc view_of {kind name} {
  global kit platform
  set own $platform/$kind/$name
  expr {[file exists $own] ? $own : "$kit/sg13g2_sram/$kind/$name"}
}
set cell_lib  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set tech_lef  $platform/lef/sg13g2_tech.lef
set sram_libs [list \
  [view_of lib RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib] \
  [view_of lib RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib]]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set_thread_count $threads

# The cell library comes first because it sets the units.
read_liberty $cell_lib
foreach lib $sram_libs { read_liberty $lib }
read_lef -tech $tech_lef

# Scan flops are swapped in by the layout flow, and the delay, fill and
# antenna cells are for the layout only.
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_buf_16 sg13g2_inv_16}

# ----------------------------------------------------------------------------
# Sources and register rules
# ----------------------------------------------------------------------------

set sources {}
set channel [open $file_list]
foreach line [split [read $channel] "\n"] { if {[string trim $line] ne ""} { lappend sources [string trim $line] } }
close $channel

set include_options {}
set channel [open $include_list]
foreach line [split [read $channel] "\n"] { if {[string trim $line] ne ""} { lappend include_options -include [string trim $line] } }
close $channel

read_rtl -top pelister_ctm {*}$include_options {*}$sources

# Registers keep their names and values so that the register-by-register
# equivalence and sign-off checks can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Constraints and build
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates
# A level that gates registers names their banks in a file (FLOW_CLOCK_GATES),
# one register or range of bits (name[low:high]) a line. Each gate takes at
# most eight registers, the kit's fanout limit, and the clock and reset unit
# is never gated.
if {[info exists ::env(FLOW_CLOCK_GATES)] && $::env(FLOW_CLOCK_GATES) ne ""} {
  set banks {}
  set channel [open $::env(FLOW_CLOCK_GATES)]
  foreach line [split [read $channel] "\n"] {
    set line [string trim [regsub {#.*} $line {}]]
    if {$line eq ""} continue
    if {[regexp {^(.*)\[(\d+):(\d+)\]$} $line -> name low high]} {
      for {set bit $low} {$bit <= $high} {incr bit} { lappend banks "$name\[$bit\]" }
    } else {
      lappend banks $line
    }
  }
  close $channel
  puts "clock gates: [llength $banks] registers named"
  unset_dont_use sg13g2_slgcp_1
  set_clock_gating -cells sg13g2_slgcp_1 -max_bits 8 -except {u_clock_reset.*} {*}$banks
}

file mkdir $out_dir/stages
synthesize -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_netlist $out_dir/pelister_ctm.v
write_hints $out_dir/hints
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt

# Cell count as sign-off's logic_cells takes it: buffers and ties aside.
set counts [dict create cells 0 buffers 0 ties 0 macros 0 registers 0]
set channel [open $out_dir/cell_usage.rpt]
foreach line [split [read $channel] "\n"] {
  if {[scan $line "%d %f %s" number area cell] != 3 || $cell eq "cells"} continue
  dict incr counts cells $number
  if {[string match sg13g2_buf_* $cell]} { dict incr counts buffers $number }
  if {[string match sg13g2_tie* $cell]} { dict incr counts ties $number }
  if {[string match RM_IHPSG13_* $cell]} { dict incr counts macros $number }
  if {[regexp {^sg13g2_(s?df|dl)} $cell]} { dict incr counts registers $number }
}
close $channel
set channel [open $out_dir/cells.txt w]
dict for {kind number} $counts { puts $channel [format "%-12s %8d" $kind $number] }
puts $channel [format "%-12s %8d" logic_cells [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]]
close $channel
